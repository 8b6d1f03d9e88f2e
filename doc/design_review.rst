Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. The plan was then fixed. A second review looked at
the fixed plan and found two more cases, and the last two rows are cases at the
interface, found after the first full pass. Each row below gives the failing case,
its severity, what we changed and the run or check that covers it, with
whether that runs now. The testbench runs are described in the plan, and CI
runs all nine of them at both levels through the sign-off command's bench
check. Flat timing and the IR split come with the routed levels in the next
milestone.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three results reach the single test pipeline in one cycle: a child
       that continued once, another context's first-probe hit issued three
       cycles later, and a woken walk. One is lost. A stalled lane loses
       results the same way.
     - high
     - A five-entry hit queue in front of the test pipeline. The scheduler
       issues only against credits for the hit queue and the interaction
       queue.
     - Testbench runs contention and backpressure, with the hit queue's
       assertions that it drains at most one entry a cycle and never fails to
       find an entry. Runs now. At 5 contexts the fifth entry is written
       when every context has a cell in flight.
   * - 2
     - The per-context loop was 9 cycles, not the 8 counted. A slice then makes
       0.89 tests a cycle and 4 contexts give 3.56 summed, below 4. Pops cost
       a further stack read.
     - high
     - A 7-cycle loop: differences in the decide cycle, the context updated at
       the end of the compare, the parent level read ahead. CONTEXTS may not go
       below the count at which the workload reaches 4 tests per cycle.
     - Testbench run workload (``tests_per_kcycle`` of at least 4000, 4240 at
       5 contexts), and the scheduler's cover on one context's 7-cycle
       issue-to-issue period. Runs now.
   * - 3
     - s_L exceeds the unit-cube format at the top levels (s_0 = 2.0 at theta
       0.5), and s_L + r wraps a 32-bit squarer. A group at (0.05, 0.05, 0.05)
       with r = 0.02 accepts the root at (0.75, 0.75, 0.75) and gets one
       interaction.
     - high
     - s_L held as u2.30. A sum of 2.0 or more opens, and a smaller sum is
       squared in 33 bits. The model uses the same formats.
     - Testbench run theta (theta 0.4, 0.5 and 0.7 with that group, and
       s_L + r at 1 - 2^-32, 1.0, 2 - 2^-32 and 2.0). Runs now.
   * - 4
     - A flush is taken while a fill for a duplicate request is still on the
       broadcast, or while an insertion still probes after its woken walk has
       ended. The cell is inserted after the sweep and the next tree hits it.
     - high
     - Flush only when the contexts, coalescer, its inputs and the broadcast
       are empty and every slice's miss link, fill FIFO, fill buffer and
       insertions are idle. A fill reaching a slice during a sweep is dropped.
       The flush is in the protocol model.
     - Testbench run flush (both orders, a tree-memory latency of 50 cycles
       or more, and a tree word changed after the flush), and the protocol
       models (``make model``, outside CI). Runs now.
   * - 5
     - A 2.0% share of the IR drop is too small for the top grid, since the
       SRAMs alone are 1.8 W/mm^2 and the whole die about 2.7 W/mm^2.
     - high
     - Split as 0.5% in the slice and 2.5% in the top. Each bump is several
       source points on the M9 straps under its pad. The power estimate is in
       the plan.
     - The sign-off IR check at each level (slice 0.28%, run rt-4; top in
       runs rt-5 and rt-7) and ir_split, which adds both levels' drops per
       rail against 3%.
   * - 6
     - A child named in the mask but missing from the tree, or a start key of
       the wrong length, parks its walk for good. The coalescer entry leaks and
       after 16 such keys all slices stop.
     - medium
     - Response bit 52 marks an absent cell. It is broadcast, never inserted,
       and every walk parked on it ends with kind 3. A malformed start key
       ends its walk at once with kind 3.
     - Testbench run absent (a missing child and start keys 0 and 2, then an
       empty coalescer and new walks accepted). Runs now.
   * - 7
     - The synchronous reset does not reach clock-gated groups. A parked
       context with its gate off stays parked through a core reset, the
       dispatch credits go above CONTEXTS, and a later fill wakes a walk of a
       dropped group. From power-up the gated state stays unknown.
     - medium
     - The local reset is ORed into every clock gate's enable.
     - Testbench run resets (a core reset with a context parked and no
       request outstanding, then a walk missing on the same key), which runs
       now in the four-state simulator, and x_after_reset from power-up, in
       which no control output is unknown once reset has acted.
   * - 8
     - The warm-up does not make the measured walks all-local, because
       dispatch by free contexts sends a measured walk to another slice,
       which misses.
     - medium
     - The workload's tree fits one slice's table. The warm-up gives one walk
       to each slice with all opening distances at their maximum, so each
       slice caches the whole tree, and the real distances are written after.
     - Testbench run workload (logs each measured walk's lane and fails on
       any request or any slice miss during the measured walks). Runs now.
   * - 9
     - With the test enable of each clock gate held at 1 in shift, the timer
       was taken to pass no edge through the gates, so that most flops would
       be unclocked in the flow, which would then repair no shift hold. The
       case does not hold: a gate with its test enable at 1 passes its clock.
     - none
     - No change was needed. The flow's shift constraints leave ``scan_en``
       free, so that the paths from ``scan_en`` itself are timed and
       repaired, and the sign-off modes hold it by case analysis.
     - flat_timing counts the gates that pass no clock and the unclocked scan
       flops behind them in every session and fails on any. On the rt-7
       layout all 543 gates pass core_clk and all 65,878 gated scan flops
       are clocked in func, in shift with ``scan_en`` held at 1 and with it
       free. Constraints that hold every gate enable at 0 leave 28,840 flops
       unclocked and fail it. Runs now.
   * - 10
     - The slice's logic is crowded into the strip at the spine edge (about
       63% before repair, 68 to 78% after), and 148 x 120 um is about 43%, not
       the 52% that the outline must come from.
     - medium
     - The test pipeline over the central gap, the fill buffer and body data
       registers in the body gaps, no region above about 60%. The outline is
       fixed at freeze from 52% of the placed area with scan and SRAM hold
       buffers, and the die is derived again.
     - floorplan_check in CI (cell area per region on the placed slice) and
       utilization, which holds the placed slice to 52% within a point and
       each region at placement to 60%. The frozen 160 x 130 um outline
       was set from 51.7% on rt-4. On the closing layout the placed slice
       fills 50.5%, half a point under the band, and the item stays open.
   * - 11
     - Sign-off's shift mode holds ``scan_en`` at 1 and was taken to time no
       scan flop behind a clock gate, so that a hold violation between two
       gated flops after routing would pass both modes. The case does not
       hold, for the reason in row 9: sign-off's shift mode times every gated
       flop.
     - none
     - No change was needed. Our slice and flat timing scripts keep a shift
       session with ``scan_en`` free on the final parasitics at SS and FF,
       because with it held the paths from ``scan_en`` are constant and go
       untimed. Both fail on any scan flop without a clock.
     - The slice's shift-mode timing check (``make shift-timing-slice``) on
       the routed slice of the rt-7 layout with its extracted parasitics:
       hold +41.9 ps at SS
       and +13.0 ps at FF, all 8,529 scan flops clocked. Flat timing's shift
       sessions on the rt-7 layout give the same hold with ``scan_en`` held
       and free. Runs now.

   * - 12
     - The 34-bit sum s_L + r wraps, because s_L reaches 4 - 2^-30 and r
       almost 1. With s_L = 0xFFFFFFFF and r = 0.01 the sum wraps to about
       0.01 and a distant cell is accepted.
     - high
     - The sum is formed in 35 bits, and the 2.0 test looks at all three
       integer bits, in the RTL and the model.
     - Testbench run theta (s_L = 0xFFFFFFFF with r = 0.01, and s_L + r just
       below and at 2.0 and 4.0). Runs now.
   * - 13
     - A core reset comes while the tree memory still owes responses. Just
       after the reset a walk requests one of those keys again, and the old
       response arrives while the new request is outstanding. It answers the
       new request, so the slice stores the old cell, and if the tree changed
       across the reset every later walk through that cell gets the old body.
     - high
     - An integration rule: the tree memory drops every response that it
       still owes before core_rst_n rises. The interface gives the rule and
       what the design does with a response that breaks it. No design change.
     - Testbench run resets. Its tree memory follows the rule. The core is
       reset with sixteen leaf requests outstanding, every body is changed,
       and the same keys are walked again, with the new answers held until all
       sixteen new requests are out. Every record carries the new body and
       ``DROPPED`` reads 0. With the memory's drop taken out, the run failed
       on sixteen records with the old body and ``DROPPED`` at 16. Runs now.
   * - 14
     - A flush is written while ``walk_valid`` stays high. A walk taken
       between the write's acknowledge and the end of the sweep could hit a
       cell of the old tree, and new walks could keep the flush from ever
       starting.
     - medium
     - None needed, since ``walk_ready`` stays low from the acknowledge until
       the last sweep has ended and the flush waits only for walks taken
       before it. The interface now lists the case.
     - Testbench run flush, last part. Walks stay offered from before the
       write until one is taken after the sweep, and change from the old
       tree's to the new tree's at the acknowledge. The run fails on a walk
       taken before a read that still finds the flush pending, on a cycle
       with ``walk_valid`` low, or if the flush never ends. A wrong
       expectation (no walk before the read that finds the flush done) made
       it fail once, on a walk taken 53 cycles before that read, and was
       taken out. An offer dropped for one cycle at the acknowledge failed
       the ``walk_valid`` check. Runs now.
