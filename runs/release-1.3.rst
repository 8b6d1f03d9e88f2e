Release 1.3 run
===============

The release 1.3 run is ``make signoff`` on a clean clone of commit 69e73f4,
with an empty home folder, 8 threads and an empty build folder, on a machine
that replaced the one of the earlier releases. That commit holds the layout of
run rt-20: the rt-13 slice, and the rt-19 top with the clock leaf buffers of
its registers at the slice ports set by threshold (port_register_ranges.rst),
with the hand-off views written again from it. Against release 1.2, ``make
signoff`` also runs the scan shift with the layouts' delays
(scan_shift_delays.rst). The run built both levels from the RTL to GDS, wrote
the hand-off views, ran the sign-off command whole at each level with
``--record``, and then every own check. It took 1 h 59 min (7,146 s): 4 min
for both layouts, 4 min for the hand-off views, 14 min for the slice's sign-off
run and 81 min for the top's, 13 min for the scan shift with delays and 3 min
for the other own checks. A CI run went side by side with its first quarter hour.
Its top and slice DEF and GDS are byte for byte those of the build that rt-20
records.

Before it, the same ``make signoff`` on a clean clone of 3706648, the release
1.2 layout, ran on this machine in 1 h 58 min (7,069 s). Its DEF and GDS of
both levels equalled those of a separate build of the same commit byte for
byte, and every figure of release-1.2.rst that it printed or recorded (the
record file, timing, IR, flat timing, port skew, the budget check) came out the same, so the
replacement of the machine moved no result. It is the rt-19 column of
port_register_ranges.rst.

Summary
-------

As the run printed it:

::

    PASS  build (238 s)
    PASS  power_sources (0 s)
    PASS  handoff (237 s)
    OPEN  twe_slice (851 s) (not signed off: every miss is pending)
    OPEN  twe_top (4852 s) (not signed off: every miss is pending)
    PASS  scan_shift (11 s)
    PASS  scan_shift_delays (795 s)
    PASS  x_after_reset (2 s)
    PASS  wake_latency (0 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (3 s)
    OPEN  utilization (2 s) (pending: utilization)
    OPEN  port_skew (36 s) (pending: port_skew)
    PASS  budget_check (18 s)
    OPEN  ir_split (0 s) (pending: ir_split)
    PASS  flat_timing (77 s)
    PASS  floorplan_check (24 s)
    0 failed outside the pending list

The sign-off command's verdicts:

::

    OPEN  faults       3 of 4 items passed, 75 s
    SIGNOFF OPEN twe_slice (not signed off): 28 passed; open: faults; not applicable: lock, frozen, antenna, levels, record
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN twe_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, record

Neither level is signed off, for the same single cause as in releases 1.1 and
1.2: the own utilization check misses its band (50.5% placed against 52%
within a point), so its fault entry cannot show it failing on a bad input,
which leaves the slice's ``faults`` check open; the top's ``levels`` check
then does not pass on the slice's report, and the own IR split, which reads
the top's report, with it. The slice's other three faults, the delayed scan
shift's among them, were caught. Every other check that the sign-off command
makes passed at both levels, ``rebuilt`` among them on the views written
again. Both runs found ``lock`` not applicable, since a clean clone has no
locked limits beside it to compare.

Figures
-------

From each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, func and shift
     - +38.0 ps and +4.786 ns
     - +112.0 ps and +935.2 ps
   * - Hold at SS and FF
     - +8.2 ps and +2.6 ps
     - +21.4 ps and +3.0 ps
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

The slice's figures are those of release 1.2, since its layout did not change.
At the top, setup at SS rose from +111.2 to +112.0 ps and the recorded power
moved by 1 uW; hold is unchanged, on the same scan hop
(``u_register_file.idle_q[0]`` to ``u_coalescer``). The record check's file
``runs/signoff.csv`` holds these figures.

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
     - every session passes on both sides; tightest on the top's side +3.1 ps
       (``interaction``, hold at SS, ``u_slice_5``) and +13.3 ps
       (``interaction_credit``, hold at FF)
   * - scan_shift
     - 4 slice chains and 21 top chains, every bit back after its traced length
   * - scan_shift_delays
     - 4 slice and 21 top chains shift 100 pattern bits at SS and at FF with
       the layouts' delays, no timing check violated
   * - x_after_reset, wake_latency, interaction_latency
     - pass: no control output unknown after reset; 6 and 3 cycles
   * - slvt_share
     - 7.3% of the slice, 7.6% of the top, 7.3% in all
   * - floorplan_check
     - passes at both levels
   * - utilization
     - fails: 50.5% placed (5,980 of 11,836 um2) against 52% within a point;
       the top grows by 1,020 um2 from placement to routing
   * - port_skew
     - fails on the 52 clock gate pairs alone, up to 117.3 ps at SS and
       65.7 ps at FF; every register pair is within 25 ps (22.0 ps at SS,
       23.5 ps at FF); the scan pairs in shift pass (16.8 ps at SS)
   * - ir_split
     - fails on the top's ``levels`` check; the command's figures add to
       2.38% VDD (0.28% + 2.09%) and 2.51% VSS (0.28% + 2.23%) against 3%

Against release 1.2, the register pairs over the port skew limit fell from 3
at SS and 1 at FF to none, and the budget check's tightest margin fell from
+7.0 to +3.1 ps (port_register_ranges.rst).

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 15 min 11 s at 69e73f4, and again in 16 min 33 s at ed2388b, which
holds this record; the commits between change records and documents alone.
