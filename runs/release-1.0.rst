Release 1.0 run
===============

The release run is ``make signoff`` on a clean clone of commit 8574c2a, with an
empty home folder, 8 threads and an empty build folder. It built both levels
from the RTL to GDS, wrote the hand-off views, ran the sign-off command whole
at each level with ``--record``, and then every own check. It took 1 h 56 min:
6 min for both layouts, 4 min for the hand-off views, 15 min for the slice's
sign-off run and 88 min for the top's, and 3 min for the own checks. The
DEFs and GDS of both levels are byte for byte those of run rt-13 in the main
build, so the layout repeats from committed files.

Summary
-------

::

    PASS  build (349 s)
    PASS  power_sources (1 s)
    PASS  handoff (258 s)
    FAIL  twe_slice (893 s)
          SIGNOFF FAIL twe_slice (not signed off): 28 passed; failed: faults
    FAIL  twe_top (5275 s)
          FAIL  levels       0 of 1 items passed, 0 s
          SIGNOFF FAIL twe_top (not signed off): 29 passed; failed: levels
    PASS  scan_shift (10 s)
    PASS  x_after_reset (1 s)
    PASS  wake_latency (0 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (4 s)
    OPEN  utilization (3 s) (pending: utilization)
    OPEN  port_skew (46 s) (pending: port_skew)
    PASS  budget_check (18 s)
    FAIL  ir_split (0 s)
    PASS  flat_timing (78 s)
    PASS  floorplan_check (22 s)

Both sign-off runs found ``lock`` not applicable, since a clean clone has no
locked limits beside it to compare. Every check that judges a layout passed at
both levels. The failures come from one own check:

::

    ERROR faults       2 of 3 items passed, 20 s
            error utilization_routed_as_placed: the command fails without the fault
    FAIL  levels       0 of 1 items passed, 0 s
            fail twe_slice: build/signoff/twe_slice/report.json says FAIL
    ir_split: FAIL, build/signoff/twe_top/report.json: its levels check did not pass

The utilization check holds the placed slice to 52% within a point and reads
50.5%, so its fault entry cannot show it failing on a bad input, the slice's
``faults`` check fails, the top's ``levels`` check fails on the slice's report,
and the IR split, which reads the top's report, fails on that. The four items
stand in ``signoff/pending``, with port skew, the other own miss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, func and shift
     - +38.0 ps and +4.78 ns
     - +130.0 ps and +927.7 ps
   * - Hold at SS and FF
     - +8.2 ps and +2.6 ps
     - +21.8 ps and +1.7 ps
   * - Mean register clock latency and skew at SS
     - 228 ps and 26 ps
     - 441 ps and 21 ps
   * - Static IR drop, VDD and VSS
     - 0.28% and 0.28%
     - 1.92% and 2.05%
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
     - 53,625 of its own, 279,779 with the slices

::

    ir drop/VDD 1.9233 % (at most 2.5), 13.5 mV at u_slice_1 (140.598, 245.896)
    ir drop/VSS 2.0461 % (at most 2.5), 14.3 mV at u_slice_2 (312.534, 64.8)
    slice ir drop/VDD 0.28186 % (at most 0.5), 1.97 mV at u_scheduler.u_stack.u_macro
    slice ir drop/VSS 0.28471 % (at most 0.5), 1.99 mV at u_scheduler.u_stack.u_macro

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing
     - func, shift and shift with ``scan_en`` free all pass: setup +48.0 ps
       at SS, hold +21.0 ps at SS and +3.3 ps at FF
   * - budget_check
     - every session passes on both sides (doc/budgets.rst)
   * - scan_shift
     - 4 slice chains and 21 top chains, every bit back after its traced length
   * - x_after_reset, wake_latency, interaction_latency
     - pass; 6 and 3 cycles
   * - slvt_share
     - 7.3% of the slice, 8.3% of the top, 7.4% in all
   * - floorplan_check
     - passes at both levels
   * - utilization
     - fails: 50.5% placed against 52% within a point, 52.8% routed
   * - port_skew
     - fails: clock-gate pairs 141.2 ps at SS and 78.3 ps at FF, and 6,362 of
       9,472 pairs over the own 25 ps at SS; the scan pairs in shift pass
   * - ir_split
     - fails on the top's ``levels`` check; the figures add to 2.21% VDD and
       2.33% VSS against 3%

What was not run: the sign-off runs were not repeated with the pending list
that this run led to, so their verdicts above are FAIL rather than OPEN.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 14 min 56 s at 8211022, the commit that records this run.
