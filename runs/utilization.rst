Slice utilization on the frozen outline (pl-6, pl-7)
===================================================

The outline of the slice was fixed at RTL freeze from 52% utilization: cells
and taps placed with scan, over the core outside the SRAMs (11,836 um2 on
160 x 130 um). The utilization check holds the placed slice to 52% within a
point, so it needs at least 6,036.4 um2. The closing flow places 5,980 um2
(50.5%, rt-13 and rt-14), and the check fails. Three flows were measured
against the figure, each for a reason of its own, and none reaches it.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Placed cells and taps
     - Utilization
     - Why it was tried, and what else it did
   * - rt-4
     - chains stitched after a rough placement, as at RTL freeze
     - 6,114 um2
     - 51.7%
     - The flow of the freeze. Its slice carried 5,153 hold buffers after
       routing, and on the closing SRAM band its chains pulled bank 2's read
       registers into the gap of bank 1, across two abutting SRAMs, where the
       global route overflowed. Stitching on the final placement (commit
       5306213) fixed both and placed 134 um2 less.
   * - pl-6
     - the closing flow, with setup repaired at placement to the flow's 10 ps
       setup margin, as after the tree
     - 6,035 um2
     - 51.0% (1.4 um2 short)
     - The same margin at every stage. The placed slack was already +48 ps,
       and the repair still resized 9,110 cells (1,504 up, 820 down, 6,786
       threshold swaps), which is why the closing flow repairs at placement
       only below the margin.
   * - pl-7
     - the closing flow, with the cells at the slice ports (kept through the
       repairs) inserted before placement instead of after the tree
     - 6,024 um2
     - 50.9%
     - The placer then places the port cells with the logic they serve, as a
       flow with I/O buffering at placement does. The scan ports keep theirs
       with the chains, after placement.

Both trials ran on commit 989b449 with the one change in the flow that the
table names, through placement only, with 4 threads, and were judged by
``make utilization`` on their ``3_place``. Neither was taken into the flow:
pl-6 does not reach the figure and resizes cells that meet timing, and pl-7
does not reach it either. A trial that did would need a new route of both
levels and a new release run.

What is left to reach the figure are cells that serve no function: padding,
spare cells or upsizing without a timing reason, which the specification
rules out as logic added to reach a size. The miss stays in the list of open
items with its figure (50.5%), and with it the slice's fault check, the top's
levels check and the IR split, which read the result of the check.

At five contexts
----------------

The fifth walk context, which the workload run asks for, adds about 1,000
cells to the slice. With setup left to the repair after the tree and the
cells spread twice, the slice now places at 51.9% (6,140 um2) on the same
outline, within the band, and the check passes (runs pl-18 and rt-38, record
Layout of the five-context slice and the mended top; release 1.7 run).
