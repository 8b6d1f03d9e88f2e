Walk contexts and queue depths
==============================

The number of walk contexts per slice (CONTEXTS) was left open between 4 and 8
until trial synthesis. The rule is to come nearest the planned 24,000 cells per
slice without going below the count at which the workload run still makes 4
tests per cycle.

The first synthesis (syn-1) gave 39,019 cells at 8 contexts, and the first top
(syn-2) 41,171, above the top's 36,000-cell ceiling. Half the top's registers
were the merge stations' queues, 8 entries of 160 bits for each slice. Four
entries cover the credit round trip of a slice next to its merge station, and
the fill FIFO's round trip is under eight cycles while the fill buffer takes a
fill at most every seven, so the fill and interaction queues went to 4 entries.

We then ran the workload with 4-entry queues at each count, on commit f582f8e
with only the package changed (f8fa7a9 for 4). The cell counts come from two
syntheses: the first with 8-entry queues at medium effort, the second with
4-entry queues at high effort.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells, 8-entry queues
     - Cells, 4-entry queues
     - tests_per_kcycle
   * - 8
     - 39,019
     - 36,302
     - 4799
   * - 6
     - 35,608
     - not run
     - 4775
   * - 5
     - 34,567
     - not run
     - 4688
   * - 4
     - 33,150
     - 31,517
     - 4046

Above 5 contexts the four lanes bind, as the plan's throughput budget says.
Four contexts was the fewest that reached 4,000 and the nearest to the planned
size, so CONTEXTS was set to 4 at that point. The margin was 1.2%, so any change
that lengthened the per-context loop had to be measured again, with 5 contexts
as the fallback. The workload runs below did so and moved CONTEXTS to 5.

The slice stays well above the plan's 24,000 cells. Its registers (8,529) are
the contexts, the five-entry hit queue, the test pipeline and the port
registers. The plan counted about 6,500. This is open, and the outline follows
the real size (see the outline record).

The workload of the target (wl-1 to wl-4)
-----------------------------------------

The first workload run used a tree of 240 bodies, the first that fitted a
slice's table in 33 insertion orders. Its 363 cells take 1.09 probes a lookup
by the reference model, against the 1.5 of the plan's estimate, so the run was
a best case of the all-local workload and the 1.2% margin at 4 contexts said
little. We now generate the workload from the estimate's own figures: the
first uniform tree of 300 bodies that fits in the warm-up order and whose
lookups take 1.5 probes within 0.05 (442 cells, 1.46 probes), 400 walks from
the root with groups centred on bodies at radius 1/64, and theta 0.5 (f 0.789).
Each count ran the whole bench on commit ffafa79 with only ``CONTEXTS``
changed.

.. list-table::
   :header-rows: 1

   * - Run
     - CONTEXTS
     - Old workload (1.09 probes)
     - tests_per_kcycle
   * - wl-1
     - 4
     - 4046
     - 3509
   * - wl-2
     - 5
     - 4688
     - 4240
   * - wl-3
     - 6
     - 4775
     - 4607
   * - wl-4
     - 8
     - 4799
     - 4741

Four contexts miss the target by 12%, close to the estimate's 3.8. Five reach
it with a margin of 6%, so ``CONTEXTS`` is now 5. The slice synthesizes to
31,943 cells (30,914 at 4), and every run of the bench passes at 4, 5, 6 and 8
contexts once the counter carry run fills every context of its blocked slices
whatever their count.

The fifth context also moves the slice into its utilization band. Placed with
the flow of release 1.6, it fills 53.0% of the core outside the SRAMs, but the
strip along the spine edge reaches 60.5%, over the region limit (pl-8). The
placer's timing-driven sizing had raised its target density to 0.61 (GPL-0110
and GPL-1004 in the placement log), and the strip, where the scheduler and
the port registers sit, filled to that target. With the placer's sizing kept
out (``-keep_resize_below_overflow 0``) the slice places at 52.8% with the
strip at 59.8% (pl-9), and the repair after placement sizes only what misses.
A uniform target density instead placed 53.5% with the strip at 60.6%
(pl-10). We keep pl-9.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Placed
     - Strip
     - Gaps (west, centre, east)
     - Setup at 6_final (flow, SS)
   * - pl-8
     - as release 1.6
     - 53.0%
     - 60.5% (fails)
     - 51.6%, 49.0%, 49.2%
     - +26.3 ps
   * - pl-9
     - no placer sizing
     - 52.8%
     - 59.8%
     - 51.0%, 50.9%, 49.6%
     - +19.2 ps
   * - pl-10
     - uniform target density
     - 53.5% (fails)
     - 60.6% (fails)
     - 51.7%, 51.1%, 50.9%
     - not routed
