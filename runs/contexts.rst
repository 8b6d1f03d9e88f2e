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
Four contexts is the fewest that reaches 4,000 and the nearest to the planned
size, so CONTEXTS is 4. The margin is 1.2%, so any change that lengthens the
per-context loop must be measured again, and 5 contexts is the fallback.

The slice stays well above the plan's 24,000 cells. Its registers (8,529) are
the contexts, the five-entry hit queue, the test pipeline and the port
registers. The plan counted about 6,500. This is open, and the outline follows
the real size (see the outline record).
