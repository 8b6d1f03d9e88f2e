First full pass: both levels signed off once, flat timing and the own checks
============================================================================

Runs rt-4 to rt-8 took both levels from a clean build to GDS on the trial
slice outline of 160 by 130 um, ran the sign-off command whole at each level,
and ran every check of the project's own. The layout flow takes about two
minutes for the slice and five for the top on 8 threads, and a rebuild from
the same inputs gave byte-identical DEFs and netlists at both levels.

Slice, run rt-4
---------------

The first whole run at 899d4f0 failed only on two stale rows of the pending
list. Gate-level simulation from random starts now passes: the bench turns
the design's own assertions off from power-up until the resets have acted
(0842cce). Before that, from start seed 3, the lane output's overflow
assertion in the top RTL judged a queue that the pipelined reset had not yet
reached. The second run, with the rows removed and the figures recorded in
``runs/signoff.csv``, ended ``SIGNOFF PASS twe_slice``.

::

    PASS  gatesim      19 of 19 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS twe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (slice, rt-4)
     - Value
   * - Setup at SS, func
     - +60.1 ps
   * - Hold at SS and FF
     - +41.3 ps and +12.6 ps
   * - Shift setup and hold at SS
     - +5.13 ns and +41.3 ps
   * - Mean register clock latency and skew at SS (sign-off figures)
     - 222 ps and 20 ps, port skew 11 ps
   * - Static IR drop
     - 0.28%
   * - Power (workload)
     - 76.9 mW, 71.1 mW of it in the SRAMs
   * - DRC and router markers
     - 0 and 0
   * - Cells placed
     - 41,250, 6,574 um2

Top, runs rt-5, rt-7 and rt-8
--------------------------------

The first whole run of the top (rt-5, layout of 899d4f0) took 92 minutes,
most of it in the deck's 493 windows. Timing, equivalence, gate-level
simulation, LVS, routing and the grid's connectivity passed. Beside stale
rows of the pending list, it failed on three things.

* 21 constant outputs, ``req_data[63:43]``, which the request format keeps at
  zero. They are now allowed with that reason.
* 83 crossings without an entry: the register port's handshake, its held
  fields and read data, and the two reset synchronizers. They are now listed
  as synchronizer, qualified and reset crossings, and a check run of
  structure and crossings passed.
* Static IR drop and one DRC rule, below.

::

    fail drop/VDD: 3.1633 % (at most 2.5), 22.1 mV at u_slice_1 (140.55, 245.896)
    fail drop/VSS: 3.0303 % (at most 2.5), 21.2 mV at u_slice_2 (312.534, 64.8)
    fail rule/V6.S.1-2-3: 135982 of 'Min. spacing between V6 : 45nm' at (223.77, 141.21) ...

The die draws 624 mW in the workload, 76.9 mW in each slice. The drop is at
the slices, while the top's own cells see at most 8.8 mV, so the path from the
bumps to the slices' pins limits. M7 to M9 have 0.4 ohm a square, and with
bumps 50 um apart the current runs up to 35 um sideways on the M8 and M9
straps, which were 1.6 um every 10 um. M8 and M9 allow at most 2 um, so the
straps are now 2 um with the 1 um spacing that width needs, every 6 um, which
gives each rail 2.1 times the metal. The V6 markers lie in the top grid's
stacks from the M2 rails to the M7 straps, which had the default cut pitch.
Those stacks now have the 78 nm pitch that the slices' M6 to M7 connections
already used.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - rt-5
     - rt-7
   * - Setup at SS, func
     - +80.6 ps
     - +107.8 ps
   * - Hold, worst corner
     - +12.2 ps
     - +13.4 ps
   * - IR drop VDD, VSS
     - 3.16%, 3.03%
     - 0.28%, 0.19%, slices not counted
   * - V6 spacing markers
     - 135,982
     - 0
   * - Power (workload)
     - 624 mW
     - 8.9 mW, slices not counted
   * - Wire length
     - 986 mm
     - 986 mm

The second whole run (rt-7, layout of 91d5129) passed every check but two,
and the V6 markers were gone. It failed ``levels``:

::

    fail twe_slice: no run of its own has judged this GDS

The layout flow had rerun after a change to its scripts and given identical
DEFs and netlists, but the GDS merge wrote the time into the GDS header, so the
slice's GDS no longer matched the one that rt-4 had judged. Without that match
the run counted no power for the slices, and its power (8.9 mW) and IR drop
(0.28%) leave them out, so neither says anything about the new grid. The merge
now writes no timestamps (d135084), and a rebuilt GDS keeps its bytes. The
slice's whole run was repeated on its GDS and passed again, and run rt-8
repeated power, IR drop and levels for the top. With the slices counted again at 76.9 mW each, the die draws 624 mW and the top
grid drops 1.93% on VDD and 2.05% on VSS, against 3.16% and 3.03% on the old
grid:

::

    PASS  power        4 of 4 items passed
            note: each twe_slice counts with the 76.87 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed

The new grid has 2.8 times the M8 to M9 crossings of each rail, each with
17 by 18 cuts in place of 14 by 14, and 2.1 times the strap metal. Added to the
slice's own 0.28%, the drop is at most 2.33% of the supply on either rail.

No whole run of the top has yet passed in full. Of rt-7's checks only
levels and the figures behind it, power and IR drop, were run again, in rt-8,
so the top is not signed off until its next whole run.

Outline at 52%, run rt-6
------------------------

The plan fixes the slice outline at RTL freeze from 52% utilization. Counting
the cells and taps after the clock tree and hold repair (6,443 um2) gave a
slice of 162 by 132 um. That layout placed at 70% of the core with the macros,
met setup after the tree with +39.8 ps, and then stopped at the first global
route:

::

    Error: route.tcl, global route overflows on 2 gcell edges
    violation type: Vertical congestion  capacity:14 usage:15
    bbox = (87.2100, 75.2400) - (87.7800, 75.8100)

Both edges lie at the pin edge of the upper key SRAM of banks 0 and 1, where
its escapes leave for the centre gap. We did not tune the layer adjustments
for one trial. The utilization check then counted the routed slice, which
also holds the clock tree and the other repair buffers (6,653 um2), and that
gave 164 by 133 um. The plan's rule counts the placed slice before the tree and
hold repair, which fills 51.7% on 160 by 130 um, so the frozen outline is
160 by 130 um, and the check now follows that rule (own_checks.rst). The key
SRAM's pin edge was then given room at its cause (slice_congestion.rst).

Flat timing and port skew
-------------------------

The figures are on the layout of rt-7. The flat sessions link the top's final netlist with the slice's for all eight
instances and read each level's SPEF, the slices' with ``read_spef -path``.
Each corner has a session of its own, and each takes about 15 s and 2.1 GB.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +45.1 ps
     - +41.9 ps
   * - func
     - FF
     - +349.6 ps
     - +13.0 ps
   * - shift
     - SS
     - +924.4 ps
     - +41.9 ps
   * - shift
     - FF
     - +1057.8 ps
     - +13.0 ps
   * - shift, scan_en free
     - SS
     - +924.4 ps
     - +41.9 ps
   * - shift, scan_en free
     - FF
     - +1057.8 ps
     - +13.0 ps

The worst setup path is the slice's own, ``u_hit_queue.drain_select[3]`` to
``u_open_test.square_high[100]``, 5.6 ps worse than in the slice alone
(+50.7 ps in its flow report). The difference sits in one XNOR2 whose inputs
switch together, where the top's clock tree widens the arrival windows. Hold
matches the slice alone at both corners. Across the slice ports the worst
setup is +92.7 ps and the worst hold +25.4 ps at FF.

The first session with ``scan_en`` free failed setup at 84 endpoints by up to
5.57 ns. Each started at ``scan_en`` and ended on a scan enable of the cfg_clk
chain, which the core-to-cfg crossing bound of 1.176 ns covered. In test both
clocks come from the tester at the shift period, so that session now has its
own constraints, in which ``scan_en`` gets one shift period towards cfg_clk.

Port skew, the clock arrival at each launch and capture pair across the slice
boundary, reached 28.6 ps at SS and 17.1 ps at FF against our limit of 30 ps
(21.4 and 21.9 ps on the layout of rt-5).
Insertion at the port registers is 406 to 437 ps at SS and 254 to 280 ps at FF.
Pairs in which a slice's valid feeds a clock gate's enable in the top differ
by 48 to 108 ps. They are reported apart and left to flat timing, which meets
them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - slice chains of 2,132 and 2,133 flops, top chains 0 to 15 of 4,264 to
       4,266 through two slices each, 16 to 19 of 3,468, chain 20 of 84; every
       bit back after its traced length, in 3.8 s and 9.6 s
   * - slvt_share
     - 2.3% of the slice, 6.4% of the top, 3.0% of 395,122 cells in all
   * - utilization
     - fails: 56.2% after routing, 51.7% after placement; every region at
       placement at most 56.1%
   * - ir_split
     - on rt-5's grid VDD 0.39% in the slice and 0.81% in the top, 1.20%
       together, VSS 0.39% and 1.35%, 1.73% together; on rt-7's grid the top
       reads 0.56% and 0.73%, and the sums 0.95% and 1.11%
   * - x_after_reset, wake_latency, interaction_latency
     - pass, 6 and 3 cycles

Each of these checks was seen to fail on a bad input: a scan input tied low
and two slice scan inputs swapped at the top (scan_shift), the clock period
cut to 1 ns and a slice SPEF cut short (flat_timing), a limit of 15 ps
(port_skew), the routed slice offered as the placed one (utilization) and a
bump list thinned to 16 points per rail (ir_split).

Not checked: the IR split rests on an activity of 0.1 per cycle, since the
workload's activity is not read in, and with the activity that the tool
propagates from the inputs both levels miss their shares. It also spreads each
slice's current over the slice's supply pins. On rt-5's grid it read 0.81% for
the top where the sign-off command read 3.16%, so it is far from a stand-in for
that check and the sign-off figure governs. The scan shift
simulation has no delays, so shift timing rests on the flat and sign-off shift
sessions.
