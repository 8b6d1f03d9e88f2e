Scan shift with the layouts' delays (sd-1)
==========================================

The scan shift run traced every chain through the final netlists and shifted a
random pattern through all of them at once, but without delays, so the shift
timing rested on the sign-off and flat timing sessions in shift mode alone.
``make scan-shift-delays`` now runs the same bench on the same netlists with
the delays of the final layouts.

What runs
---------

* ``scripts/write_sdf.tcl`` writes an SDF per level and corner from the
  netlists and parasitics that flat timing reads: the slice alone with its
  extracted parasitics of that corner, and the top flat, with each of the
  eight slices as its routed netlist and the slice's parasitics, under the
  shift constraints. Arcs that the case analysis holds constant get their
  real delays too. The timer writes each slice cell of the flat top as one
  escaped name (``u_slice_0\/_33147_``), which the simulator cannot place in
  its hierarchy, so the script restores the divider, after checking that no
  name in either netlist holds a slash.
* The simulator runs the shift bench at 10 ns with the largest delays of the
  SS file and the smallest of the FF file. The pattern has 100 bits after the
  chains fill (``+pattern_bits=100``), so every flop carries each of those
  100 bits; the run without delays keeps a pattern longer than the longest
  chain. At the top the work per cycle grows with the share of the chains
  already filled, and the full pattern (8,632 cycles) took 80 and 77
  minutes at SS and FF against 32 and 34 minutes for 100 bits (4,366
  cycles). The cell models' timing checks are on, and a violation turns the
  flop's output unknown.
* The run fails unless the SDF matched every cell with no parse error and no
  unresolved wire, every timing check of the file was applied, the simulator
  reported no timing check violation, and every chain returned every bit
  after exactly its traced length with its polarity.

Results on the release 1.2 layout
---------------------------------

The runs read the layout that ``make route-slice slice-views route-top``
rebuilt at fc251dd, whose final netlists, DEFs and SPEFs are byte for byte the
ones of the release 1.2 run (rt-19).

.. list-table::
   :header-rows: 1

   * - Level, corner and pattern
     - Cells annotated
     - Timing checks applied
     - Violations
     - Chains
     - Time
   * - slice, SS (max), full pattern
     - 36,115 of 36,115
     - 361,388
     - 0
     - 4 of 4 shift, 2,234 to 2,235 bits checked each
     - 3.1 min
   * - slice, FF (min), full pattern
     - 36,115 of 36,115
     - 361,388
     - 0
     - 4 of 4 shift
     - 3.2 min
   * - slice, SS (max), 100 bits
     - 36,115 of 36,115
     - 361,388
     - 0
     - 4 of 4 shift, 101 to 102 bits checked each
     - 1.7 min
   * - top, SS (max), full pattern
     - 343,499 of 343,499
     - 3,479,363
     - 0
     - 21 of 21 shift (16 of 4,264 to 4,266 flops, 4 of 3,468, one of 84
       on cfg_clk), 4,367 to 8,549 bits checked each
     - 80 min
   * - top, FF (min), full pattern
     - 343,499 of 343,499
     - 3,479,363
     - 0
     - 21 of 21 shift
     - 77 min
   * - top, SS (max), 100 bits
     - 343,499 of 343,499
     - 3,479,363
     - 0
     - 21 of 21 shift
     - 32 min
   * - top, FF (min), 100 bits
     - 343,499 of 343,499
     - 3,479,363
     - 0
     - 21 of 21 shift
     - 34 min

The full-pattern runs ran through ``make scan-shift-delays-LEVEL-CORNER``
with the rules of 8a72a3f and 05f8301 (before the pattern length was made a
setting), with 4 threads each; the 100-bit runs of the top by the same command
line with ``+pattern_bits=100`` and 2 threads each; and the 100-bit slice run
through ``make scan-shift-delays-slice-SS`` at 48bed37. The times are wall
times, with the four top runs and a sign-off faults run side by side on 15
cores. The simulator used about one core a run whatever the thread count, and
2.2 GB at the top.

The first top runs matched only the top's own 54,587 cells (288,912 not
found), because of the escaped names above, and were stopped; the check
would have failed them on the unmatched cells.

Bad input
---------

``tests/cases/scan_shift_delays/late_clock.py`` puts 2 megohm into the clock
wire of one slice scan flop (``u_interaction_queue.g_slot[0].record[109]``) in
the slice's FF parasitics. Its clock then comes about a nanosecond late, after
the flop ahead of it has changed, and the FF run failed: with the full
pattern chain 2 returned 1,099 of 2,235 bits wrong from the first one checked
on, as a chain one flop short does, and with 100 bits 54 of 102. The entry
``scan_shift_delays_late_clock`` in the slice's fault list keeps it. The
sign-off command's faults check ran it on a copy of the project at the same
layout and caught it, with the full pattern and again with 100 bits at
48bed37 (3 of 4 slice faults caught, 444 s and 182 s; the fourth is the
utilization fault, which stays open as before).

What the run leaves out
-----------------------

* The simulator reports where its annotation is approximate, and the check
  does not judge these figures. Of 120,421 wire delays of the slice's file,
  213 were neither applied nor unresolved (765 of 1,106,951 at the top). The cell
  models' timing checks have negative limits, which the simulator meets by
  delaying the checked signals. Where several checks share one delayed signal
  it loosened check offsets beyond their own limit (at SS and FF, 50,001 and
  35,539 in the slice, 478,480 and 340,470 at the top), and it called 8,529
  windows of the slice and 82,188 of the top infeasible, about one a flop. So a violation by a few picoseconds can pass unseen here. The
  tightest hold at the top in the release 1.2 run was a scan hop at FF,
  +3.0 ps in sign-off timing, within that reach, so the sign-off and flat
  timing sessions in shift mode remain the measure of shift timing, and this
  run adds that the chains shift with the real clock tree and wire delays.
  The SDF also carries no derates, where sign-off timing applies 5% (10% on
  the SRAMs).
* The SRAM models have no timing checks of their own. The simulator times them
  at their pins and only reports their checks; in shift they are not written.
* The functional inputs are left open and the resets held, as in the run
  without delays, so the run covers the shift alone, not capture.
* One seed (1) of the random pattern.
