Release 1.4 run
===============

The release 1.4 run is ``make signoff`` on a clean clone of commit fcf1fba,
with an empty home folder, 8 threads and an empty build folder. That commit
holds the layout of run rt-22: the rt-13 slice, unchanged down to its netlist,
and a top whose slice valids no longer reach a clock gate's enable, placed with
soft blockages under its M7 straps (port_skew_gates.rst), with the top's
hand-off views written again from it. The run built both levels from the RTL
to GDS, wrote the hand-off views, ran the sign-off command whole at each level
with ``--record``, and then every own check. It took 2 h 16 min (8,185 s):
5 min for both layouts, 5 min for the hand-off views, 18 min for the slice's
sign-off run and 91 min for the top's, 14 min for the scan shift with delays
and 3 min for the other own checks. Its top and slice DEF and GDS are byte for
byte those of the build that rt-22 records.

Summary
-------

As the run printed it:

::

    PASS  build (314 s)
    PASS  power_sources (0 s)
    PASS  handoff (317 s)
    OPEN  twe_slice (1050 s) (not signed off: every miss is pending)
    OPEN  twe_top (5467 s) (not signed off: every miss is pending)
    PASS  scan_shift (9 s)
    PASS  scan_shift_delays (858 s)
    PASS  x_after_reset (1 s)
    PASS  wake_latency (1 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (4 s)
    OPEN  utilization (4 s) (pending: utilization)
    PASS  port_skew (40 s)
    PASS  budget_check (20 s)
    OPEN  ir_split (0 s) (pending: ir_split)
    PASS  flat_timing (78 s)
    PASS  floorplan_check (22 s)
    0 failed outside the pending list

The sign-off command's verdicts:

::

    OPEN  faults       3 of 4 items passed, 83 s
    SIGNOFF OPEN twe_slice (not signed off): 28 passed; open: faults; not applicable: lock, frozen, antenna, levels, record
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN twe_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, record

Neither level is signed off, for the single cause of releases 1.1 to 1.3: the
own utilization check misses its band (50.5% placed against 52% within a
point), so its fault entry cannot show it failing on a bad input, which leaves
the slice's ``faults`` check open. The top's ``levels`` check then does not
pass on the slice's report, and the own IR split, which reads the top's
report, with it. Every other check that the sign-off command makes passed at
both levels, ``rebuilt`` among them on the views written again. Port skew,
the other own miss of release 1.3, now passes.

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
     - +124.9 ps and +935.6 ps
   * - Hold at SS and FF
     - +8.2 ps and +2.6 ps
     - +22.1 ps and +5.9 ps
   * - Static IR drop, VDD and VSS
     - 0.28% and 0.28%
     - 2.09% and 2.23%
   * - Power in the workload
     - 76.8 mW
     - 626.9 mW
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Die
     - 160 x 130 um, 20,800 um2
     - 761.2 x 311.6 um, 237,170 um2
   * - Placed cells
     - 36,239
     - 54,781 of its own
   * - Mutants caught, all and control
     - 93% and 95%
     - 90% and 100%

The slice's figures are those of release 1.3. At the top, setup at SS rose
from +112.0 to +124.9 ps and hold at FF from +3.0 to +5.9 ps, now on the scan
hop from ``u_lane_output_1.u_queue.g_entry[1].entry_data[64]`` to
``u_miss_station.out_data[118]``. Hold at SS (+22.1 ps) is on
``interaction_data[124]`` of ``u_slice_6`` into a merge station queue entry.
Power in the workload rose by 3.7 mW, 1.4 mW of it in the clock, since the
entry at each queue's write pointer and the far miss station now clock in
every cycle. The mutants drew one new survivor at the top, which no port can
show (testbench notes), and still catch 27 of 30. The record check's file
``runs/signoff.csv`` holds these figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing
     - func, shift and shift with ``scan_en`` free all pass: setup +47.98 ps
       at SS in func and +930.87 ps in shift, hold +21.00 ps at SS and
       +3.79 ps at FF
   * - budget_check
     - every session passes on both sides; tightest on the top's side +1.1 ps
       (``interaction``, hold at SS, ``u_slice_5``), +14.9 ps (``fill``,
       hold at FF) and +21.6 ps (``miss``, setup at SS, ``u_slice_6``)
   * - port_skew
     - passes: 9,420 pairs in func, none over 25 ps, largest 20.3 ps at SS and
       13.4 ps at FF; 48 scan pairs in shift, largest 17.5 ps at SS
   * - scan_shift
     - 4 slice chains and 21 top chains, every bit back after its traced length
   * - scan_shift_delays
     - 4 slice and 21 top chains shift 100 pattern bits at SS and at FF with
       the layouts' delays, no timing check violated
   * - x_after_reset, wake_latency, interaction_latency
     - pass: no control output unknown after reset; 6 and 3 cycles
   * - slvt_share
     - 7.3% of the slice, 7.4% of the top, 7.3% in all
   * - floorplan_check
     - passes at both levels
   * - utilization
     - fails: 50.5% placed (5,980 of 11,836 um2) against 52% within a point;
       the top grows by 1,012 um2 from placement to routing
   * - ir_split
     - fails on the top's ``levels`` check; the command's figures add to
       2.38% VDD (0.28% + 2.09%) and 2.51% VSS (0.28% + 2.23%) against 3%

Against release 1.3, the port skew check passes, the budget check's tightest
margin fell from +3.1 to +1.1 ps, and flat hold at FF rose from +3.43 to
+3.79 ps.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 15 min 46 s at 3955ce7, which holds this record; the commits after
fcf1fba change records and documents alone.
