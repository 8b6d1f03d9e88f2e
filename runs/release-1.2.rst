Release 1.2 run
===============

The release 1.2 run is ``make signoff`` on a clean clone of commit f4beb7c,
with an empty home folder, 8 threads and an empty build folder. That commit
holds the layout of run rt-19: the rt-13 slice, and the top with the narrowed
M7 straps and the global-route reserve of rt-17, the slices balanced on
extracted wires (slice_balance.rst) and the ports' hold repaired 10 ps beyond
their minimum delays (hold_cause.rst, Port hold margin). The run built both
levels from the RTL to GDS, wrote the hand-off views, ran the sign-off command
whole at each level with ``--record``, and then every own check. It took
3 h 32 min (12,725 s): 9 min for both layouts, 8 min for the hand-off views,
28 min for the slice's sign-off run and 161 min for the top's, and 5 min for
the own checks. Two runs of the sign-off command's timing alone went side by
side with its start and a CI run with its last half hour, and the top's run was slower than release 1.1's
(106 min) all through. Its top and slice DEF and the top's GDS are byte for
byte those of the build that rt-19 records.

Summary
-------

As the run printed it:

::

    PASS  build (563 s)
    PASS  power_sources (0 s)
    PASS  handoff (509 s)
    OPEN  twe_slice (1675 s) (not signed off: every miss is pending)
          OPEN  faults       2 of 3 items passed, 39 s
          SIGNOFF OPEN twe_slice (not signed off): 28 passed; open: faults; not applicable: lock, frozen, antenna, levels, record
    OPEN  twe_top (9659 s) (not signed off: every miss is pending)
          OPEN  levels       0 of 1 items passed, 0 s
          SIGNOFF OPEN twe_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, record
    PASS  scan_shift (20 s)
    PASS  x_after_reset (3 s)
    PASS  wake_latency (1 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (5 s)
    OPEN  utilization (6 s) (pending: utilization)
    OPEN  port_skew (81 s) (pending: port_skew)
    PASS  budget_check (31 s)
    OPEN  ir_split (0 s) (pending: ir_split)
    PASS  flat_timing (124 s)
    PASS  floorplan_check (48 s)
    0 failed outside the pending list

Neither level is signed off, for the same single cause as in release 1.1: the
own utilization check misses its band (50.5% placed against 52% within a
point), so its fault entry cannot show it failing on a bad input, which leaves
the slice's ``faults`` check open; the top's ``levels`` check then does not
pass on the slice's report, and the own IR split, which reads the top's
report, with it. Every other check that the sign-off command makes passed at
both levels, timing in both modes at every corner among them. Both runs found
``lock`` not applicable, since a clean clone has no locked limits beside it to
compare.

Figures
-------

From each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, func and shift
     - +38.0 ps and +4.78 ns
     - +111.2 ps and +935.2 ps
   * - Hold at SS and FF
     - +8.2 ps and +2.6 ps
     - +21.4 ps and +3.0 ps
   * - Mean register clock latency and skew at SS
     - 228 ps and 26 ps
     - 427 ps and 30 ps
   * - Static IR drop, VDD and VSS
     - 0.28% and 0.28%
     - 2.09% and 2.23%
   * - Power in the workload
     - 76.8 mW
     - 623.2 mW
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Die
     - 160 x 130 um, 20,800 um2
     - 761.2 x 311.6 um, 237,170 um2
   * - Placed cells
     - 36,239
     - 54,594 of its own

The slice's figures are those of release 1.1, since its layout did not change.
At the top, hold at FF rose from +1.7 to +3.0 ps, now on a scan hop inside the
top (``u_register_file.idle_q[0]`` to ``u_coalescer``), with every port at
+10.5 ps or more; setup at SS rose from +103.5 to +111.2 ps. The narrower M7
straps of the grid raised the top's drop from 1.92% to 2.09% on VDD and from
2.05% to 2.23% on VSS, inside the 2.5% of each rail:

::

    drop/VDD 2.0941 % (at most 2.5), 14.7 mV at u_slice_1 (140.598, 245.896)
    drop/VSS 2.2299 % (at most 2.5), 15.6 mV at u_slice_4 (484.47, 64.8)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing
     - func, shift and shift with ``scan_en`` free all pass: setup +47.98 ps
       at SS in func and +932.24 ps in shift, hold +21.00 ps at SS and
       +3.43 ps at FF
   * - budget_check
     - every session passes on both sides; tightest on the top's side +7 ps
       (``interaction``, hold at SS) and +10 ps (``interaction_credit``, hold
       at FF; doc/budgets.rst)
   * - scan_shift
     - 4 slice chains and 21 top chains, every bit back after its traced length
   * - x_after_reset, wake_latency, interaction_latency
     - pass: no control output unknown after reset; 6 and 3 cycles
   * - slvt_share
     - 7.3% of the slice, 7.6% of the top, 7.3% in all
   * - floorplan_check
     - passes at both levels
   * - utilization
     - fails: 50.5% placed (5,980 of 11,836 um2) against 52% within a point,
       52.8% routed; the top grows by 1,020 um2 from placement to routing, of
       which 879 um2 are repair buffers, 184 um2 hold buffers (2,087 cells)
       and 177 um2 the clock tree
   * - port_skew
     - fails: 55 of 9,472 pairs over the own 25 ps at SS, the 52 clock gate
       pairs up to 117.3 ps and 3 register pairs of slices 5 to 7 up to
       26.6 ps; at FF 53 pairs, the gate pairs up to 65.7 ps and one register
       pair of slice 0 at 26.0 ps; the scan pairs in shift pass (16.8 ps at SS)
   * - ir_split
     - fails on the top's ``levels`` check; the command's figures add to
       2.38% VDD (0.28% + 2.09%) and 2.51% VSS (0.28% + 2.23%) against 3%

Against release 1.1, the pairs over the port skew limit fell from 157 to 55,
the top's hold buffers rose from 1,795 to 2,090 (226 of them from the port hold
margin), and the SLVT share of the top fell from 8.1% to 7.6%.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 27 min 18 s at 122e012, which holds this layout; the later commits
change records and documents alone.
