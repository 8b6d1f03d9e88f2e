Slice port budgets
==================

Every path across the edge of a walk slice is timed twice, once inside the
slice against its constraints and once in the top against the slice's timing
view. The port budgets split each such path between the two sides, so that both
can be closed apart and still meet when the levels are put together. One set of
budgets serves all eight instances, ``u_slice_0`` to ``u_slice_7``, in the
lower row (R0) and in the mirrored upper row (MX).

Each figure is the outside's share of the path in ps, counted from the slice's
mean clock arrival. That is the mean over the slice's registers of the midpoint
between early and late clock arrival, the same origin from which the top's port
budgets count. For an input, the maximum is the latest time after the mean
arrival at which the top may deliver new data, and the minimum the earliest.
For an output, the maximum is how long before the next edge the top needs the
data, and the minimum how long the top needs the old data held after the edge.
A negative minimum means the top captures so late that the old data must stay
past the slice's mean arrival. The slice keeps the rest of the period less the
setup uncertainty of 25 ps, and the hold uncertainty of 8 ps is also on the
slice's side.

Budgets
-------

The constraints set one maximum and one minimum per port group and mode.

.. csv-table:: Slice port budgets (ps, from the slice's mean clock arrival)
   :header: Group, Ports, Direction, "func max", "func min", "shift max", "shift min"

   walk, "walk_valid, walk_data", input, 880, 15, 4500, 15
   walk_done, walk_done, output, 770, 0, 4500, 0
   fill, "fill_valid, fill_data", input, 880, 15, 4500, 15
   fill_credit, fill_credit, output, 720, 0, 4500, 0
   miss, miss_key, output, 700, -50, 4500, -50
   miss_valid, miss_valid, output, 740, -30, 4500, -30
   miss_credit, miss_credit, input, 740, 15, 4500, 15
   interaction, interaction_data, output, 660, -32, 4500, -32
   interaction_valid, interaction_valid, output, 700, -30, 4500, -30
   interaction_credit, interaction_credit, input, 600, 15, 4500, 15
   config, "config_valid, config_addr, config_data", input, 830, 15, 4500, 15
   status, "status_ready, status_idle", output, 780, -20, 4500, -20
   reset, rst_n, input, 650, 15, 4500, 15
   scan_en, scan_en, input, 530, 0, 4500, 0
   scan_in, scan_in, input, 900, 0, 5000, 0
   scan_out, scan_out, output, 920, 0, 5000, 0

Every input is driven in the slice's timing by a ``BUFx4_ASAP7_75t_R``, and
every output carries 16 fF, ``scan_out`` 32 fF, the largest loads that the top
presents. The top's real drive and load differ, as the table
below shows for the layout of run rt-7 at SS. The last buffers before the far
slice pins are ``BUFx2`` to ``BUFx6f`` at the end of long wires, so the input
transition reaches 124 ps. Some outputs see three times the assumed load,
``scan_out`` eight times.

.. csv-table:: Drive and load at the slice pins in the top (rt-7, SS)
   :header: Ports, "Worst input transition (ps)", "Worst output load (fF)", Pin

   fill_data, 124, , u_slice_3/fill_data[179]
   walk_data, 110, , u_slice_2/walk_data[158]
   config_addr, 101, , u_slice_2/config_addr[2]
   scan_in, 79, , u_slice_7/scan_in[0]
   "rst_n, credits, valids", 58 to 83, ,
   scan_out, , 31.7, u_slice_5/scan_out[3]
   miss_key, , 13.8, u_slice_5/miss_key[24]
   "status_ready, status_idle", , 12.1, u_slice_3/status_ready
   "interaction_data, fill_credit", , 7.2, u_slice_6/interaction_data[138]
   "miss_valid, interaction_valid, walk_done", , 4.8, u_slice_3/interaction_valid

The top's timing reads the slice's view at the real transition and load, so the
top's side is measured right. The slice's own timing sees only the load that its
constraints set. On the rt-7 layout they set 4 fF, and with 16 fF on every
output and 32 fF on ``scan_out`` the slice's worst setup slack at SS fell to
+1.7 ps on ``miss_valid``, +12.1 ps on ``fill_credit`` and -50.3 ps on
``scan_out`` in func mode. The slice constraints have carried 16 fF and 32 fF
since then (commit a769af9), the slice's layouts are repaired against them,
and the slice passed its sign-off timing in the release 1.2 and 1.3 runs.

Derivation
----------

Columns 0 and 1 (slices 0 to 3) are driven straight from the registers in the
west region, and columns 2 and 3 (slices 4 to 7) from the stations near
mid-die. Each input is launched by a plain register, and each output ends on a
register. On the rt-7 layout below, ``miss_valid`` and ``interaction_valid``
also ended on the enables of clock gates (see Valid outputs). We derive each maximum from the
farthest instance of its group, where the top needs the most. Its share is the
driver's clock offset from the slice's mean arrival, the driver's
clock-to-output, and the wire with its buffers to the slice pin. For an output
it is the path to the capture pin and the capture's setup, less the capture
clock's offset. The budget check prints these parts for the worst pin of each
group and instance. The farthest instances on the rt-7 layout at SS are these.

.. csv-table:: The top's need at the farthest instance (rt-7, SS, func)
   :header: Group, Instance, "Driver or capture", "Distance (um)", "Clock offset", "Driver", "Wire or path", "Capture", "Need"

   walk, u_slice_3 (MX), u_dispatch.bus_data[151], 272, +44, 97, 599, , 740
   fill, u_slice_2 (R0), u_broadcast.bus_data[100], 287, +38, 114, 608, , 759
   config, u_slice_6 (R0), u_config_station.out_data[1], 272, +45, 86, 613, , 744
   miss_credit, u_slice_7 (MX), u_miss_credit_station.out_bits[3], 209, +44, 81, 405, , 536
   interaction_credit, u_slice_5 (MX), u_merge_2.in_credit[1], 40, +42, 113, 110, , 264
   reset, u_slice_6 (R0), u_reset_distribution.column_reset_n[3], 114, +28, 78, 249, , 355
   walk_done, u_slice_7 (MX), u_walk_done_station.out_bits[3], 273, , , 537, 38, 575
   fill_credit, u_slice_7 (MX), u_fill_credit_station.out_bits[3], 346, , , 543, 43, 586
   miss, u_slice_0 (R0), u_coalescer queue entry, 197, , , 461, 57, 518
   miss_valid, u_slice_0 (R0), u_coalescer queue entry gate, 199, , , 508, 153, 661
   interaction, u_slice_0 (R0), u_merge_0.error_end[0], 179, , , 391, 51, 442
   interaction_valid, u_slice_2 (R0), u_merge_1 queue entry gate, 27, , , 358, 184, 541
   status, u_slice_6 (R0), u_status_station.out_bits[2], 380, , , 634, 44, 678
   scan_in, u_slice_0 (R0), "top port scan_in[2]", , , 569, 230, , 799
   scan_out, u_slice_5 (MX), "top port scan_out[9]", , , , 347, 544, 891

For the scan ports the driver and capture columns hold the top's own port delay
of 529 ps on its scan ports, with the offset between the two levels' mean
arrivals. The top's launching registers clock 28 to 46 ps after the slice's
mean arrival at SS. The long wires run at 2.0 to 2.3 ps/um, for example 608 ps
over 287 um from the broadcast register to ``u_slice_2``. The top's repair
sized their buffers for slew rather than speed, because the slice's view left
it plenty of time. A repeated wire at 1.4 ps/um, as the plan estimates a spine
hop (Crossbill-TWE plan, Budgets), would need about 200 ps less on the same
route.

The slice's side gives the other bound. The slice needs the time from its pin
to its first register and that register's setup, or the time from its last
register to its pin. That time is the period less the uncertainty, the budget
and the slice's worst slack under that budget, so the largest budget the slice
allows is the budget plus that slack. We set each maximum about midway between
the top's need and the slice's allowance, rounded to 10 ps, so that both sides
keep room for the final layout.

.. csv-table:: Maximum of each group in func mode (rt-7, SS)
   :header: Group, "Top's need", "Slice allows", Budget, "Top's margin", "Slice's margin"

   walk, 740, 835, 790, 50, 45
   fill, 759, 906, 830, 71, 76
   config, 744, 926, 830, 86, 96
   miss_credit, 536, 943, 740, 204, 203
   interaction_credit, 264, 940, 600, 336, 340
   reset, 355, 936, 650, 295, 286
   walk_done, 575, 959, 770, 195, 189
   fill_credit, 586, 775, 680, 95, 95
   miss, 518, 839, 680, 162, 159
   miss_valid, 661, 823, 740, 79, 83
   interaction, 442, 876, 660, 218, 216
   interaction_valid, 541, 853, 700, 159, 153
   status, 678, 884, 780, 102, 104
   scan_in, 799, 928, 860, 61, 68
   scan_out, 891, 954, 920, 30, 34

Every group fits on the trial outline without a new station. The frozen
outline (slices of 164 by 133 um) moves the far pins up to about 15 um further
from their drivers, some 35 ps at the top's present wire rate, which the top's
margins of 50 to 86 ps on walk, fill and config absorb. The walk bus at
column 1 has the least room, 95 ps between the two sides, and the flat 45%
split (529 ps) that stood before was 211 ps short there. No split of 45% could
serve both the far columns and the slice, because the top's wires to slices 2,
3, 6 and 7 alone take more than 529 ps.

The minimum of an input is the earliest the top can deliver. At FF the fastest
driver's clock-to-output is 38.5 ps (``u_register_file.config_data[12]``, which
drives ``u_slice_1``), the shortest wire is 8.8 ps (``miss_credit`` of
``u_slice_3``), and the top's registers clock up to 26.8 ps before the slice's
mean arrival. That gives 20.5 ps, and 5 ps less for the offset to move between layouts gives the minimum of 15 ps. A minimum of 0 was
below any real arrival and left the slice's hold repair to cover delay that the
top always gives. ``scan_in`` of the even slices comes straight from the top's
scan ports, which have a minimum input delay of 0 at the top. It keeps only the
top's shortest wire there (34 ps at FF) less 8 ps of clock offset, and we take
15 ps.

The minimum of an output follows from the top's capture. The coalescer's miss
queues and the merge stations' queues sit right at the slice pins (under 2 ps
of wire), and their entries are clocked behind the top's clock gates, about
30 to 40 ps after the slice's mean arrival at SS. The top therefore needs
``miss_key`` held until 37 ps after the mean (``u_slice_2``, SS) and
``interaction_data`` until 27 ps after it (``u_slice_3``, SS). We set -50 and
-32 ps. The slice's hold slack at FF on ``interaction_data`` under 0 was
36 ps, so -32 ps leaves 5 ps to the top and 4 ps to the slice, the tightest
pair in the set. The valids and the status bits take -30 and -20 ps, and
the credits and ``scan_out`` stay at 0.

Valid outputs
~~~~~~~~~~~~~

``miss_valid`` and ``interaction_valid`` are captured by registers in the top,
the pointers and counts of the coalescer's miss queues and the merge
stations' queues, and the valid register of the far miss station. Up to run
rt-20 they also drove the enables of those queues' entry gates and of the
miss station's data gate. Such a gate's latch closes at the rising edge of
the gate's clock, which arrives 70 to 100 ps before the slice's registers,
and the gate's setup is about 68 ps at SS, so the capture part of their share
was 150 to 190 ps against about 40 ps for a register. The maxima of 740 and
700 ps were derived for that capture. They stay as they are, so that the slice
is unchanged, and the top now needs less than they give it (budget check,
rt-22). Registering the valids in the top ahead of the gates was not needed,
and no cycle was added to the credit loops (runs/port_skew_gates.rst).

Shift mode
~~~~~~~~~~

At the shift period of 10 ns both sides have more than 3.7 ns to spare on every
functional port, so those keep 45% of the period (4500 ps). The scan chains run
through the slices with no register at the slice edge. The even slices take
``scan_in`` straight from the top's scan ports, and the odd slices drive the
top's ``scan_out`` ports straight, so the top's own 45% port budget lies ahead
of or behind the slice pin. Their share is that budget plus the wire and the
clock offset, 4861 ps at most (``u_slice_5``), so the scan ports get 5000 ps.
In func mode the same paths need 799 and 891 ps, and the rule above gives 860
and 920 ps. Minimums do not depend on the period and are the same as in func.
``scan_en`` is held by case analysis in both sign-off modes, and the slice's
view has no arc on it, so its budget is not judged.

Budget check
------------

``make budget-check`` measures both sides against the budgets as the slice
constraints set them. The top's side reads the routed top with each slice as
its timing view, with setup and hold at SS in one session and hold at FF in
another, in func and in shift. For every pin of every instance it takes the
slice's mean arrival as the clock arrival at the instance's clock pin plus the
view's insertion delay, the midpoint of the view's early and late clock tree
paths at that pin's transition. The uncertainty is left out there, because the
slice's side holds it. The check reports the worst pin of each group and
instance, with its driver or capture and the parts of its share, and fails on
any miss, on a pin that is in no group or in two, and on a group with nothing
measured. The slice's side reads the routed slice under its own constraints at
SS and FF and reports the worst slack of each group. Each session ends with a
line ``budget check MODE CORNER CHECKS: PASS`` or ``FAIL`` and the misses.

The view's clock tree paths run from the slice's earliest clock pin to its
latest register. Since the SRAMs are clocked one level up the slice's tree, the
earliest pin is an SRAM's, and the midpoint of the two paths lies below the
mean over the registers: 188.1 against 208.0 ps at SS and 112.8 against
122.7 ps at FF, at a clock transition of 0 (run rt-14). The views therefore
come with a clock file per corner (``twe_slice_SS.clock`` and so on) that
gives both figures, and the check takes the midpoint at the pin's transition
plus their difference as the slice's insertion delay. Until rt-13 it took the
midpoint alone, which put the origin 20 ps early at SS, and the top's tree was
balanced by the same midpoint. Input pins that the view does not time are not
judged: ``scan_en``, and the 11 bits of ``fill_data`` and 5 bits of
``walk_data`` that the slice does not read, in every instance.

The figures below are from the closing layout (run rt-25, commit 1e212c8), as
``make budget-table`` prints them for func mode. Every session passes on both
sides, in func and shift. Margins are the distance to the budget at the worst
instance. The tightest on the top's side are +2 ps on ``interaction`` for hold
at SS (``u_slice_4``), +13 ps on ``interaction`` and ``fill`` for hold at FF and
+30 ps on ``status`` for setup (``u_slice_7``). On rt-22 they were +1 ps and
+15 ps for hold and +22 ps on ``miss`` for setup, where the far miss station's
registers had spread from x 319 to 529 um and ``miss_key`` of ``u_slice_6``
needed 678 ps. With the station fenced mid-spine it needs 246 ps, and
``status`` of ``u_slice_7`` went from 682 to 750 ps of its 780 ps
(runs/miss_station.rst). On rt-20
the three were +40 ps on ``miss_valid``, +3 ps and +13 ps on
``interaction_credit``, on rt-19 +40, +7 and +10 ps, on rt-14 +17, +16 and
+11 ps, and on rt-13, counted from the early origin, ``miss`` had the least,
+8 ps. Shift mode passes with every share far inside its 4.5 to 5 ns.

On this layout the top needed more than the first set gave at the far columns,
so four groups moved before it closed: walk from 790 to 880 ps (the top needed
850 ps at ``u_slice_3``), fill from 830 to 880 ps (841 ps at ``u_slice_7``), miss
from 680 to 700 ps and fill_credit from 680 to 720 ps (709 ps at ``u_slice_7``).
The slice kept at least 78 ps on each. scan_in's minimum fell to 0, since a top
port, whose own minimum is 0, drives the first slice of each column chain, and
the input minimums fell from 20 to 15 ps to leave 5 ps for the clock offset
between the levels to move from layout to layout.

.. csv-table:: Top side, func mode, setup at SS: outside share at the worst pin (ps)
   :header: Group, Budget, u_slice_0 (R0), u_slice_1 (MX), u_slice_2 (R0), u_slice_3 (MX), u_slice_4 (R0), u_slice_5 (MX), u_slice_6 (R0), u_slice_7 (MX), Margin

   walk (input), 880, 493, 506, 749, 807, 553, 598, 811, 816, +64
   walk_done (output), 770, 341, 350, 372, 349, 435, 459, 721, 717, +49
   fill (input), 880, 396, 434, 763, 706, 585, 546, 790, 766, +90
   fill_credit (output), 720, 393, 429, 395, 363, 350, 297, 577, 599, +121
   miss (output), 700, 485, 438, 174, 204, 261, 299, 246, 232, +215
   miss_valid (output), 740, 575, 569, 391, 362, 271, 229, 228, 183, +165
   miss_credit (input), 740, 380, 166, 163, 175, 200, 211, 486, 552, +188
   interaction (output), 660, 197, 380, 172, 261, 551, 523, 294, 576, +84
   interaction_valid (output), 700, 355, 319, 362, 311, 477, 515, 412, 561, +139
   interaction_credit (input), 600, 255, 165, 206, 161, 203, 171, 176, 181, +345
   config (input), 830, 251, 302, 691, 625, 417, 362, 738, 717, +92
   status (output), 780, 255, 157, 259, 280, 170, 422, 696, 750, +30
   reset (input), 650, 350, 355, 193, 259, 202, 254, 282, 342, +295
   scan_in (input), 900, 825, 227, 805, 213, 779, 207, 822, 209, +75
   scan_out (output), 920, 218, 802, 179, 787, 172, 794, 171, 839, +81

.. csv-table:: Top side, func mode, hold at SS: outside share at the worst pin (ps)
   :header: Group, Budget, u_slice_0 (R0), u_slice_1 (MX), u_slice_2 (R0), u_slice_3 (MX), u_slice_4 (R0), u_slice_5 (MX), u_slice_6 (R0), u_slice_7 (MX), Margin

   walk (input), 15, 118, 132, 187, 207, 75, 108, 291, 291, +60
   walk_done (output), 0, 164, 164, 176, 155, 295, 319, 536, 533, +155
   fill (input), 15, 84, 79, 205, 202, 171, 166, 396, 352, +64
   fill_credit (output), 0, 180, 171, 185, 162, 219, 174, 414, 431, +162
   miss (output), -50, 190, 131, -23, -18, 70, 76, 75, 45, +27
   miss_valid (output), -30, 53, 105, 135, 102, 159, 127, 136, 99, +83
   miss_credit (input), 15, 277, 85, 79, 87, 118, 121, 363, 413, +64
   interaction (output), -32, -20, -16, -17, -17, -30, -14, -27, -29, +2
   interaction_valid (output), -30, 28, 68, 16, 14, 18, 20, 164, 71, +44
   interaction_credit (input), 15, 167, 83, 122, 76, 119, 91, 94, 100, +61
   config (input), 15, 85, 91, 329, 315, 138, 134, 384, 377, +70
   status (output), -20, 24, 16, 95, 44, 21, 20, 155, 255, +36
   reset (input), 15, 247, 252, 105, 160, 119, 163, 194, 245, +90
   scan_in (input), 0, 174, 105, 90, 102, 45, 95, 172, 96, +45
   scan_out (output), 0, 86, 199, 84, 81, 79, 86, 88, 201, +79

.. csv-table:: Slice side, func mode, setup at SS: worst slack of each group (ps)
   :header: Group, Budget, Worst slack, Port

   walk (input), 880, +78.4, walk_data[60]
   walk_done (output), 770, +173.6, walk_done
   fill (input), 880, +102.8, fill_data[78]
   fill_credit (output), 720, +185.6, fill_credit
   miss (output), 700, +144.1, miss_key[17]
   miss_valid (output), 740, +189.7, miss_valid
   miss_credit (input), 740, +234.3, miss_credit
   interaction (output), 660, +203.3, interaction_data[58]
   interaction_valid (output), 700, +195.3, interaction_valid
   interaction_credit (input), 600, +419.7, interaction_credit
   config (input), 830, +139.4, config_data[27]
   status (output), 780, +118.6, status_ready
   reset (input), 650, +368.6, rst_n
   scan_in (input), 900, +62.1, scan_in[2]
   scan_out (output), 920, +7.5, scan_out[0]

.. csv-table:: Slice side, func mode, hold at SS: worst slack of each group (ps)
   :header: Group, Budget, Worst slack, Port

   walk (input), 15, +8.8, walk_data[151]
   walk_done (output), 0, +104.3, walk_done
   fill (input), 15, +34.8, fill_valid
   fill_credit (output), 0, +138.8, fill_credit
   miss (output), -50, +46.1, miss_key[31]
   miss_valid (output), -30, +88.3, miss_valid
   miss_credit (input), 15, +53.0, miss_credit
   interaction (output), -32, +48.1, interaction_data[124]
   interaction_valid (output), -30, +115.5, interaction_valid
   interaction_credit (input), 15, +16.5, interaction_credit
   config (input), 15, +15.0, config_data[12]
   status (output), -20, +99.0, status_idle
   reset (input), 15, +18.0, rst_n
   scan_in (input), 0, +38.1, scan_in[3]
   scan_out (output), 0, +108.1, scan_out[2]

.. csv-table:: Top side, func mode, hold at FF: outside share at the worst pin (ps)
   :header: Group, Budget, u_slice_0 (R0), u_slice_1 (MX), u_slice_2 (R0), u_slice_3 (MX), u_slice_4 (R0), u_slice_5 (MX), u_slice_6 (R0), u_slice_7 (MX), Margin

   walk (input), 15, 51, 58, 86, 96, 32, 46, 143, 143, +17
   walk_done (output), 0, 78, 78, 85, 72, 149, 154, 269, 272, +72
   fill (input), 15, 31, 28, 100, 98, 82, 81, 198, 172, +13
   fill_credit (output), 0, 87, 83, 91, 78, 107, 85, 215, 216, +78
   miss (output), -50, 101, 78, -8, -7, 31, 34, 38, 19, +42
   miss_valid (output), -30, 28, 51, 69, 49, 69, 57, 62, 46, +58
   miss_credit (input), 15, 127, 35, 30, 36, 57, 61, 178, 203, +15
   interaction (output), -32, -3, 1, -2, -5, -19, -0, -12, -15, +13
   interaction_valid (output), -30, 11, 33, 10, 7, 4, 5, 74, 31, +34
   interaction_credit (input), 15, 76, 33, 50, 30, 57, 42, 44, 46, +15
   config (input), 15, 38, 41, 168, 156, 75, 68, 186, 180, +23
   status (output), -20, 12, 7, 45, 21, 2, 2, 72, 122, +22
   reset (input), 15, 111, 114, 42, 69, 58, 77, 95, 119, +27
   scan_in (input), 0, 94, 51, 40, 50, 20, 43, 91, 46, +20
   scan_out (output), 0, 42, 117, 42, 44, 36, 45, 44, 118, +36

.. csv-table:: Slice side, func mode, hold at FF: worst slack of each group (ps)
   :header: Group, Budget, Worst slack, Port

   walk (input), 15, +6.0, walk_data[148]
   walk_done (output), 0, +52.1, walk_done
   fill (input), 15, +16.0, fill_data[6]
   fill_credit (output), 0, +72.1, fill_credit
   miss (output), -50, +5.9, miss_key[2]
   miss_valid (output), -30, +34.3, miss_valid
   miss_credit (input), 15, +27.5, miss_credit
   interaction (output), -32, +5.7, interaction_data[124]
   interaction_valid (output), -30, +44.7, interaction_valid
   interaction_credit (input), 15, +8.1, interaction_credit
   config (input), 15, +7.5, config_data[12]
   status (output), -20, +41.3, status_idle
   reset (input), 15, +5.9, rst_n
   scan_in (input), 0, +10.0, scan_in[3]
   scan_out (output), 0, +47.0, scan_out[2]

The check was seen to fail. With the fill maximum at 700 ps and the interaction
minimum at -20 ps, the top's side missed at slices 2, 3, 6 and 7 on ``fill``
(worst -59.4 ps at ``u_slice_2/fill_data[100]``) and at slices 0, 2 and 3 on
``interaction`` (worst -7.4 ps at ``u_slice_3``), and the target failed. With
the walk maximum at 900 ps the slice's side missed by 64.6 ps at
``walk_data[55]``.

To refresh the figures on a new layout, run ``make budget-check`` and then
``make budget-table``, and replace the tables above with its output. The
``BUDGET_*`` variables of the target point it at another layout.

Open items
----------

* The slice's inputs were not timed under the top's input transition of up to
  124 ps. The views carry the slice's own port buffers, so the top's flat timing
  covers the real transition, and it passes (release-1.1.rst).
* The figures inside the slice rest on SRAM views that are typical only, so
  they are estimates.
