Slice outline
=============

The plan's first outline of 148 x 120 um was sized for its estimate of 3,900 um2
of standard cells. The first slice netlist (pl-1, 47,285 cells at 8 contexts
with the queues at 8 entries) had about 8,100 um2 after the scan swap, and the
scan stage's placement stopped:

::

    GPL-0301 Utilization 100.777 % exceeds 100%

We scaled the outline at the same aspect to 176 x 143 um, about 53% at that
size (pl-2), and derived the top from it (825 x 337 um, 2.44 to 1). With 4
contexts and 4-entry queues (pl-3) the same outline is only 37% full, with all
regions well under the 60% limit. The outline is fixed at RTL freeze from 52%
utilization, so the trial outline is brought near that size next, and the top
is derived again from it.
