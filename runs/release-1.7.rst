Release 1.7 run
===============

The release 1.7 run is ``make signoff`` on a clean clone of commit a38ac1b,
with an empty home folder, 8 threads and an empty build folder. Against
release 1.6 the design has 5 walk contexts per slice, the mended coalescer
and register crossing, and the layout of run rt-38 (Walk contexts and queue
depths, Early responses and reads across a core reset, Layout of the
five-context slice and the mended top). The run built both levels from the
RTL to GDS, wrote the hand-off views, ran the sign-off command whole at each
level with ``--record``, and then every own check. It took 2 h 12 min: 6 min
for both layouts, 5 min for the hand-off views, 19 min for the slice's
sign-off run and 85 min for the top's, 15 min for the scan shift with delays
and 2 min for the other own checks. The hand-off views it wrote are those
committed, which its ``rebuilt`` checks compare.

Summary
-------

As the run printed it:

::

    PASS  build (354 s)
    PASS  power_sources (0 s)
    PASS  handoff (315 s)
    PASS  twe_slice (1112 s)
    PASS  twe_top (5104 s)
    PASS  scan_shift (9 s)
    PASS  scan_shift_delays (874 s)
    PASS  x_after_reset (1 s)
    PASS  wake_latency (0 s)
    PASS  interaction_latency (0 s)
    PASS  slvt_share (3 s)
    PASS  utilization (2 s)
    PASS  port_skew (31 s)
    PASS  budget_check (13 s)
    PASS  ir_split (0 s)
    PASS  flat_timing (59 s)
    PASS  floorplan_check (23 s)
    0 failed outside the pending list

The sign-off command's verdicts:

::

    SIGNOFF PASS twe_slice: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS twe_top: 31 passed; not applicable: frozen, antenna, record

Both levels are signed off. The utilization check now places the slice at
51.9% within its band, so its fault entry shows the check failing on a bad
input, the slice's ``faults`` check passes, and the top's ``levels`` check and
the IR split follow. The record check wrote the new figures into
``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Workload run, tests per 1000 cycles
     - 4046 (old case, 1.09 probes a lookup)
     - 4240 (1.46 probes a lookup)
   * - Slice setup at SS, func and shift
     - +38.0 ps, +4.786 ns
     - +49.3 ps, +4.779 ns
   * - Slice hold at SS and FF
     - +8.2 ps, +2.6 ps
     - +21.9 ps, +1.8 ps
   * - Slice IR drop, VDD and VSS
     - 0.28%, 0.28%
     - 0.28%, 0.28%
   * - Slice power in the workload
     - 76.8 mW
     - 77.2 mW
   * - Slice cells at synthesis, placed after routing
     - 30,914, 36,239
     - 31,934, 37,138
   * - Slice utilization placed
     - 50.5% (fails)
     - 51.9%
   * - Top setup at SS, func and shift
     - +111.7 ps, +932.1 ps
     - +74.8 ps, +838.0 ps
   * - Top hold at SS and FF
     - +19.6 ps, +3.0 ps
     - +33.9 ps, +1.9 ps
   * - Top IR drop, VDD and VSS
     - 2.09%, 2.23%
     - 2.10%, 2.24%
   * - IR split, VDD and VSS
     - 2.38%, 2.51%
     - 2.39%, 2.52%
   * - Power of the top with its slices
     - 627.0 mW
     - 630.2 mW
   * - Top's own cells at synthesis
     - 32,596
     - 32,800
   * - Flat timing: setup at SS, hold at SS and FF
     - +48.0 ps, +21.0 ps, +3.3 ps
     - +43.3 ps, +26.0 ps, +3.2 ps
   * - Port skew, largest pair at SS and FF
     - 18.5 ps, 17.0 ps
     - 23.4 ps, 19.5 ps
   * - Tightest port budget margin
     - +2.0 ps (hold)
     - +12.0 ps (hold, interaction of u_slice_2 and u_slice_3 at SS); setup +26.4 ps (scan_in of u_slice_6)
   * - Hold buffers, slice and top
     - 691, 2,257
     - 735, 2,013
   * - SLVT share, slice, top and all
     - 7.3%, 7.3%, 7.3%
     - 8.8%, 5.2%, 8.3%
   * - Coverage, slice lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Coverage, top lines and branches
     - 99.0%, 97.7%
     - 99.0%, 97.9%
   * - Mutants, slice all and control
     - 93%, 95%
     - 96.7% (29 of 30), 95% (19 of 20)
   * - Mutants, top all and control
     - 97%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)

Wake and interaction latency are 6 and 3 cycles as before, no control output
is unknown after reset, and every chain shifts with and without the layouts'
delays (4 slice chains of at most 2,229 flops and 21 top chains of at most
4,458). The floorplan check places the slice's regions at 59.8%, 60.0%,
59.3% and 58.1%, so its key gap has no margin left.

The survivors of the mutant runs are slice mutants 16 and 98 and top mutant
25, each argued in the testbench notes, and none proved equivalent by the
sign-off command within its time.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 16 of 16
steps in 18 min 44 s at 662b319, and again at 2b24168, which holds this
record, in 17 min 1 s. Its slice equivalence step had ended without
an answer at a38ac1b (15 of 16), until the job took the RTL's unknowns as
don't-cares (commit 21c291f, tools notes). The commits after a38ac1b change
documents, records, that job and one comment: 1aa33df gives the register map's
CONTEXTS row its value 5 and rewrites the slice's header comment, which gave a
count of eight contexts. CI passed 16 of 16 at 1aa33df in 19 min 15 s.
