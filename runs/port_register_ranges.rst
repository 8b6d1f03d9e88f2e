Port register ranges at the top (rt-20)
=======================================

Run rt-20 is the top of commit 8e00727 on the unchanged slice: the rt-19 layout
with one more step at the end of the top's routing stage, and the hand-off
views written again from it (commit 69e73f4). The release 1.3 run rebuilt it
from a clean clone of 69e73f4 (``release-1.3.rst``); the figures below are
from that run's build unless a line says otherwise.

What rt-19 showed
-----------------

The port skew check of the release 1.2 run, and the same check on the
release 1.2 layout rebuilt on this machine at 3706648, found three register
pairs over the 25 ps limit at SS and one at FF, beside the 52 clock gate
pairs:

::

    u_slice_6 fill_valid             +25.9  u_fill_station.out_valid[2]   -> u_slice_6/fill_valid_port
    u_slice_7 fill_valid             +25.2  u_fill_station.out_valid[3]   -> u_slice_7/fill_valid_port
    u_slice_5 interaction_data[145]  -26.6  u_slice_5/u_interaction_queue.out_data[145] -> u_merge_2.counted[1]
    u_slice_0 miss_key[21] (FF)      -26.0  u_slice_0/u_scheduler.miss_key[21] -> u_coalescer.g_queue[0].u_queue.g_entry[0].entry_data[21]

Diagnosis
---------

Each slice was centred: the middle of its register pairs' extremes lay within
2 ps of zero at SS on every slice (from -1.2 to +2.0 ps). The pairs were over
because both ends spread. The slice's own port registers span about 18 ps of
clock arrival, and the top's registers at the ports of slices 4 to 7 spanned
404.0 to 428.9 ps at SS. The earliest of those sat on four leaf buffers of the
top's tree near the mid-die stations, all in the L threshold:
``clkbuf_leaf_97_core_clk`` (a BUFx12f with 19 registers, among them
``u_fill_station.out_valid[0]`` to ``[3]``, ``u_config_station.out_valid``
and ``u_merge_2.counted[1]``, at 404 to 405 ps), and ``clkbuf_leaf_98`` to
``clkbuf_leaf_100``. The FF pair ends on the coalescer's first queue entry,
whose registers hang below their clock gate on ``clkbuf_0__15655_``, also a
BUFx12f in L.

A trial by hand on the rt-19 database tested the cause before the flow
changed: those five leaves and the one of the third queue entry set to the R
threshold, the netlist and parasitics written again, and the port skew check
run on them. It left no register pair over 25 ps at either corner (22.7 ps at
SS, 23.1 ps at FF) and flat timing unchanged in its worst figures. No wire
moves, since the three thresholds of a cell share one layout.

Fix
---

The top's routing stage now narrows the range of the top's registers at each
slice's ports on the extracted wires, before the slices are balanced on them
(``narrow_port_register_ranges`` in the top's balance script). A leaf buffer of
the tree that clocks the earliest of a slice's port registers takes the next
slower threshold (SL to L, L to R) where that narrows the widest range among
the slices it serves and widens none, and this repeats until no leaf gains.
The slices are then balanced on the middle of the narrowed ranges, as before.
From the stage's log:

::

    port registers of u_slice_4,u_slice_5,u_slice_6,u_slice_7: leaf clkbuf_leaf_97_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, widest range 24.9 to 23.9 ps
    port registers of u_slice_4,u_slice_5,u_slice_6: leaf clkbuf_leaf_98_core_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, widest range 23.9 to 21.4 ps
    u_slice_5: the top's registers at its ports span 409.0 to 426.8 ps (17.8 ps) at SS
    u_slice_6: the top's registers at its ports span 409.8 to 428.9 ps (19.1 ps) at SS
    u_slice_5 on extracted wires from +7.0 ps: BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +2.4 ps

Thirteen leaves moved from L to R, five of the trial's six among them (not
the third queue entry's). The
widest range, at slices 4 to 7, fell from 24.9 to 19.1 ps, and the slices
now sit 1.0 to 3.7 ps behind the middle of their ranges on extracted wires,
against 2.5 to 5.2 ps on rt-19.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-19
     - rt-20
   * - Register pairs over 25 ps, SS and FF
     - 3 and 1
     - 0 and 0
   * - Largest register pair, SS and FF
     - 26.6 and 26.0 ps
     - 22.0 and 23.5 ps
   * - Clock gate pairs over 25 ps, SS and FF (largest)
     - 52 (117.3 ps) and 52 (65.7 ps)
     - 52 (117.3 ps) and 52 (65.7 ps)
   * - Flat timing: setup at SS, hold at SS and FF
     - +47.98, +21.00 and +3.43 ps
     - +47.98, +21.00 and +3.43 ps
   * - Budget check, tightest on the top's side
     - +7.0 ps (interaction, hold at SS, u_slice_5)
     - +3.1 ps (interaction, hold at SS, u_slice_5)
   * - Top's sign-off setup at SS, func
     - +111.2 ps
     - +112.0 ps
   * - Top's sign-off hold at SS and FF
     - +21.4 and +3.0 ps
     - +21.4 and +3.0 ps

The budget check's tightest margin fell by 3.9 ps because the merge station's
registers that capture ``interaction_data`` of ``u_slice_5`` are now clocked
later, which is the direction that the pair needed. The rt-19 column is the
release 1.2 run; its layout was rebuilt on this machine at 3706648 with the
same DEF and GDS byte for byte, and the same figures.

What stays open
---------------

port_skew still fails, now on the 52 clock gate pairs alone, where
``miss_valid`` and ``interaction_valid`` reach the enables of the top's clock
gates, which are clocked ahead of their registers by design. The port budgets
time those ports at the gates' latches, and the budget check and flat timing
pass on them; the check holds them to 25 ps like every other pair.
