Release 1.5 run
===============

The release 1.5 run is ``make signoff`` on a clean clone of commit 1e212c8,
with an empty home folder, 8 threads and an empty build folder. That commit
holds the layout of run rt-25: the rt-13 slice, unchanged down to its netlist,
and the rt-22 top with its far miss station fenced mid-spine
(miss_station.rst), with the top's hand-off views and picture written again
from it. The run built both levels from the RTL to GDS, wrote the hand-off
views, ran the sign-off command whole at each level with ``--record``, and
then every own check. It took 2 h 2 min (7,328 s): 5 min for both layouts,
4 min for the hand-off views, 14 min for the slice's sign-off run and 84 min
for the top's, 13 min for the scan shift with delays and 3 min for the other
own checks. Its top and slice DEF and GDS are byte for byte those of the
build that rt-25 records.

Summary
-------

As the run printed it:

::

    PASS  build (270 s)
    PASS  power_sources (1 s)
    PASS  handoff (266 s)
    OPEN  twe_slice (841 s) (not signed off: every miss is pending)
    OPEN  twe_top (5010 s) (not signed off: every miss is pending)
    PASS  scan_shift (8 s)
    PASS  scan_shift_delays (791 s)
    PASS  x_after_reset (2 s)
    PASS  wake_latency (0 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (3 s)
    OPEN  utilization (2 s) (pending: utilization)
    PASS  port_skew (37 s)
    PASS  budget_check (15 s)
    OPEN  ir_split (0 s) (pending: ir_split)
    PASS  flat_timing (61 s)
    PASS  floorplan_check (22 s)
    0 failed outside the pending list

The sign-off command's verdicts:

::

    OPEN  faults       3 of 4 items passed, 79 s
    SIGNOFF OPEN twe_slice (not signed off): 28 passed; open: faults; not applicable: lock, frozen, antenna, levels, record
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN twe_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, record

Neither level is signed off, for the cause of releases 1.1 to 1.4: the own
utilization check misses its band (50.5% placed against 52% within a point),
so its fault entry cannot show it failing on a bad input, which leaves the
slice's ``faults`` check open. The top's ``levels`` check then does not pass
on the slice's report, and the own IR split, which reads the top's report,
with it. Every other check that the sign-off command makes passed at both
levels, ``rebuilt`` among them on the top's views written again.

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
     - +111.7 ps and +932.1 ps
   * - Hold at SS and FF
     - +8.2 ps and +2.6 ps
     - +19.6 ps and +3.0 ps
   * - Static IR drop, VDD and VSS
     - 0.28% and 0.28%
     - 2.09% and 2.23%
   * - Power in the workload
     - 76.8 mW
     - 627.0 mW
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Die
     - 160 x 130 um, 20,800 um2
     - 761.2 x 311.6 um, 237,170 um2
   * - Placed cells
     - 36,239
     - 55,683 of its own
   * - Mutants caught, all and control
     - 93% and 95%
     - 90% and 100%

The slice's figures are those of release 1.4. At the top, setup at SS fell
from +124.9 to +111.7 ps, on ``scan_in[0]`` into ``u_slice_0``, and hold at
FF from +5.9 to +3.0 ps, now on the scan hop between two event counters of
the register file (``g_slice_count[6].u_misses.low[3]`` to
``g_slice_count[7].u_misses.low[0]``). Hold at SS (+19.6 ps) is still on
``interaction_data[124]`` of ``u_slice_6`` into a merge station queue entry.
The top places 902 more cells, most of them buffers of the repairs on the
global routes, and its power rose by 0.1 mW. The mutants leave the same three
survivors as in release 1.4. The record check's file ``runs/signoff.csv``
holds these figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing
     - func, shift and shift with ``scan_en`` free all pass: setup +47.98 ps
       at SS in func and +929.66 ps in shift, hold +21.00 ps at SS and
       +3.26 ps at FF
   * - budget_check
     - every session passes on both sides; tightest on the top's side +2.0 ps
       (``interaction``, hold at SS, ``u_slice_4``), +12.8 ps
       (``interaction``, hold at FF, ``u_slice_4``) and +30.1 ps (``status``,
       setup at SS, ``u_slice_7``); ``miss`` of ``u_slice_6`` needs 245.8 of
       its 700 ps
   * - port_skew
     - passes: 9,420 pairs in func, none over 25 ps, largest 18.5 ps at SS and
       17.0 ps at FF; 48 scan pairs in shift, largest 18.4 ps at SS
   * - scan_shift
     - 4 slice chains and 21 top chains, every bit back after its traced length
   * - scan_shift_delays
     - 4 slice and 21 top chains shift 100 pattern bits at SS and at FF with
       the layouts' delays, no timing check violated (361,388 and 3,479,342
       checks applied)
   * - x_after_reset, wake_latency, interaction_latency
     - pass: no control output unknown after reset; 6 and 3 cycles
   * - slvt_share
     - 7.3% of the slice, 7.3% of the top, 7.3% in all
   * - floorplan_check
     - passes at both levels
   * - utilization
     - fails: 50.5% placed (5,980 of 11,836 um2) against 52% within a point;
       the top grows by 1,086 um2 from placement to routing
   * - ir_split
     - fails on the top's ``levels`` check; the command's figures add to
       2.38% VDD (0.28% + 2.09%) and 2.51% VSS (0.28% + 2.23%) against 3%

Against release 1.4, the budget check's tightest setup margin on the top's
side rose from +21.6 to +30.1 ps and its tightest hold margin from +1.1 to
+2.0 ps, the largest port skew pair at FF rose from 13.4 to 17.0 ps, and flat
hold at FF fell from +3.79 to +3.26 ps.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 17 min 40 s at 909c3df, which holds this record; the commits after
1e212c8 change records and documents alone.
