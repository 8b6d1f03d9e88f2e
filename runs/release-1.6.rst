Release 1.6 run
===============

The release 1.6 run is ``make signoff`` on a clean clone of commit 8d4e625,
with an empty home folder, 8 threads and an empty build folder. The layouts
are those of release 1.5 (run rt-25). What changed is the testbench, which
gained the runs ``counter_carry`` and ``issue_turns`` (testbench notes, Long
and timed runs). The run built both levels from the RTL to GDS, wrote the
hand-off views, ran the sign-off command whole at each level with
``--record``, and then every own check. It took 2 h 28 min (8,858 s): 6 min
for both layouts, 6 min for the hand-off views, 19 min for the slice's
sign-off run and 98 min for the top's, 16 min for the scan shift with delays
and 4 min for the other own checks. The top's run is 14 min longer than in
release 1.5, mostly in mutants and gate-level simulation, which now repeat
the 167 us ``counter_carry`` run. Its top and slice DEF and GDS are byte for
byte those of release 1.5.

Summary
-------

As the run printed it:

::

    PASS  build (379 s)
    PASS  power_sources (0 s)
    PASS  handoff (350 s)
    OPEN  twe_slice (1135 s) (not signed off: every miss is pending)
    OPEN  twe_top (5855 s) (not signed off: every miss is pending)
    PASS  scan_shift (12 s)
    PASS  scan_shift_delays (931 s)
    PASS  x_after_reset (2 s)
    PASS  wake_latency (0 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (5 s)
    OPEN  utilization (3 s) (pending: utilization)
    PASS  port_skew (54 s)
    PASS  budget_check (21 s)
    OPEN  ir_split (0 s) (pending: ir_split)
    PASS  flat_timing (86 s)
    PASS  floorplan_check (28 s)
    0 failed outside the pending list

The sign-off command's verdicts:

::

    OPEN  faults       3 of 4 items passed, 105 s
    SIGNOFF OPEN twe_slice (not signed off): 28 passed; open: faults; not applicable: lock, frozen, antenna, levels, record
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN twe_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, record

Neither level is signed off, for the cause of releases 1.1 to 1.5: the own
utilization check misses its band (50.5% placed against 52% within a point),
so its fault entry cannot show it failing on a bad input, which leaves the
slice's ``faults`` check open. The top's ``levels`` check then does not pass
on the slice's report, and the own IR split with it.

Figures
-------

Every figure of the sign-off reports and of the own checks is that of release
1.5 (release-1.5.rst), down to the last digit, except those of the top's
testbench:

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.5
     - Release 1.6
   * - Testbench runs
     - 9
     - 11
   * - Simulation time of the bench on the RTL
     - 9.8 s
     - 22.5 s
   * - Coverage, lines and branches
     - 98.8% and 97.4%
     - 99.0% and 97.7%
   * - Mutants caught, all and control
     - 27 of 30 (90%) and 20 of 20
     - 29 of 30 (97%) and 20 of 20

Mutants 21 (the carry of ``INTERACTIONS_5``) and 22 (the pointer of slice
5's issue arbiter) are caught by ``counter_carry`` and ``issue_turns``. Mutant
25 (the walk station's data gate) survives, as the testbench notes explain.
The record check's file ``runs/signoff.csv`` came out unchanged, since the
mutant and coverage figures are not recorded there.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 19 min 30 s at fa59b98, which holds this record; the commits after
8d4e625 change records and documents alone.
