Clock gates at the slice ports (rt-21, rt-22)
=============================================

The port skew check of the release 1.3 run failed on 52 of its 9,472 pairs at
SS and at FF. Every register pair was within the 25 ps limit, and all 52 were
gate pairs: a slice's ``miss_valid`` or ``interaction_valid`` register against
a clock gate in the top whose enable it drove. From the check's report on the
rt-20 layout:

::

    u_slice_0  gate  8  417.1 to 428.8  311.6 to 335.7  -117.3 to -81.4  8  u_slice_0/u_interaction_queue.out_valid -> u_merge_0.g_queue[0].u_queue.g_entry[1].u_gate.u_cell/CLK
    u_slice_6  gate  5  418.0 to 429.7  311.5 to 329.8  -106.4 to -99.9  5  u_slice_6/u_scheduler.miss_valid -> u_miss_station.u_gate.u_cell/CLK
    port skew func SS: FAIL 52 of 9472 pairs over 25 ps, up to 117.3 ps

Diagnosis
---------

The gates were the entry gates of the coalescer's miss queues (slices 0 to 3)
and of the merge stations' queues (every slice), and the data gate of the far
miss station (slices 4 to 7). An entry gate's enable was the queue's push
ANDed with the entry select, and the station gate's was the OR of its valids. A gate is clocked ahead of the
registers it feeds by its own delay and the subtree below it, about 108 ps at
SS here, while its registers capture the slice's data within a few
picoseconds of the slice's registers. Both the gate and its registers capture
from the same slice, so no placement of the gate on the tree can bring both
pairs within 25 ps. The limit would allow at most about 40 ps from the gate's
clock to its registers, which a gate of 40 to 160 flops does not reach.

Fix
---

The enables no longer depend on the slice's valids (commit 5d50853). A gated
FIFO now loads ``push_data`` into the entry at its write pointer in every cycle
in which it is not full, and a push only moves the pointers. An entry beyond
the count holds nothing that is read, so loading it is harmless, and a full
queue loads no entry. The entry gates are then enabled from the pointers and
the count alone. The far miss station loads its 172 data registers in every
cycle, without a gate, since its valids come straight from the slices. The
valids now end on the queues' pointers and counts and on the station's valid
register, which are plain registers. No cycle is added to any loop and the
ports behave as before. The top's lock, design, bench, coverage and mutants
checks passed on the change (``signoff run signoff/twe_top.toml --only
lock,design,bench,coverage,mutants``). The mutants drew one new survivor, the
walk station's data gate with its reset term inverted, which no port can show
(testbench notes, Mutants that survive).

Rebuilt with the new RTL alone (rt-21), the top stopped at its first global
route on 5 vertical edges of one gcell column over the coalescer, at x 293.6
to 294.1 um and y 136 to 158 um:

::

    violation type: Vertical congestion
        srcs: net:_24474_ net:_24548_ net:clknet_0__15677_ net:clknet_leaf_2__15677_ net:net7077 net:net9207
        comment: capacity:9 usage:8 congestion:1
        bbox = (293.5500, 136.2300) - (294.1200, 136.8000) on Layer -
    Error: route.tcl, 38 global route overflows on 5 gcell edges, by up to 0 tracks

That column holds the VDD strap on M7 at x 293.764 to 294.052 um, whose via
stacks down to the M2 rails block M3 to M6 under it. The cell density there
had not risen (50.8% in a 10 x 7 um window at 4_cts, 45.8% now), but the
column carried the vertical wires of the coalescer's queue entries and scan
enable buffers placed under and beside the strap. The top's global placement
now keeps cells out from under every M7 strap by soft blockages (commit
2b68325, 282 straps). Repair and legalization may still use those sites, so
the cells under straps fell only from 12,784 to 11,292, but the first global
route then left 1 edge at its adjusted capacity and none over the raw one
(rt-22), within the gate of at most 4 edges one track over. This rests on one
run. The slice is unchanged, down to its netlist.

Before and after
----------------

Figures of the flow and the own checks on the rt-22 build in the working copy,
against rt-20 as the release 1.3 run rebuilt it.

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-20
     - rt-22
   * - Port skew, func, pairs over 25 ps at SS and FF
     - 52 and 52 of 9,472
     - 0 and 0 of 9,420
   * - Largest pair at SS and FF
     - 117.3 and 65.7 ps (gates), 22.0 and 23.5 ps (registers)
     - 20.3 and 13.4 ps
   * - Port skew, shift, largest at SS and FF
     - not recorded here
     - 17.5 and 8.8 ps
   * - Top's registers at each slice's ports, range at SS
     - 10.0 to 19.1 ps
     - 14.2 to 18.5 ps
   * - Slices from the middle of those ranges, extracted
     - +1.0 to +3.7 ps
     - -1.0 to +1.5 ps
   * - Hold endpoints before the repair after the tree, SS and FF
     - 465 and 529
     - 382 and 462
   * - Hold buffers after the tree and at the end
     - 1,713 and 2,090
     - 1,950 and 2,130
   * - Flow's final setup and hold
     - +101.3 and +3.4 ps
     - +123.0 and +6.9 ps
   * - Flat timing, setup at SS, hold at SS and FF
     - +47.98, +21.00 and +3.43 ps
     - +47.98, +21.00 and +3.79 ps
   * - Budget check, tightest margin on the top's side
     - +40 ps setup (``miss_valid``), +3 ps hold SS, +13 ps hold FF
     - +22 ps setup (``miss``), +1 ps hold SS, +15 ps hold FF

The sign-off figures of the rebuilt layouts are in release-1.4.rst.

What it cost
------------

Without a gate to hold them together, the far miss station's data registers
were spread by the placer from x 405 to 476 um out to 319 to 529 um, toward
the coalescer. ``miss_key`` of ``u_slice_6`` now needs 678 ps of its 700 ps
budget at SS, where it needed 467 ps. The budget is met, but a station placed
by region would keep that hop short; we did not try one. The hold buffers of
the top after the tree rose by 237, although fewer endpoints missed before the
repair, and we did not trace where they went. The idle entry at each queue's
write pointer and the far miss station now clock in every cycle. We have not
measured that power on its own; the top's total in the workload is in
release-1.4.rst.
