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

   walk, "walk_valid, walk_data", input, 790, 20, 4500, 20
   walk_done, walk_done, output, 770, 0, 4500, 0
   fill, "fill_valid, fill_data", input, 830, 20, 4500, 20
   fill_credit, fill_credit, output, 680, 0, 4500, 0
   miss, miss_key, output, 680, -50, 4500, -50
   miss_valid, miss_valid, output, 740, -30, 4500, -30
   miss_credit, miss_credit, input, 740, 20, 4500, 20
   interaction, interaction_data, output, 660, -32, 4500, -32
   interaction_valid, interaction_valid, output, 700, -30, 4500, -30
   interaction_credit, interaction_credit, input, 600, 20, 4500, 20
   config, "config_valid, config_addr, config_data", input, 830, 20, 4500, 20
   status, "status_ready, status_idle", output, 780, -20, 4500, -20
   reset, rst_n, input, 650, 20, 4500, 20
   scan_en, scan_en, input, 530, 0, 4500, 0
   scan_in, scan_in, input, 860, 15, 5000, 15
   scan_out, scan_out, output, 920, 0, 5000, 0

Every input is driven in the slice's timing by a ``BUFx4_ASAP7_75t_R``, and
every output carries 4 fF. The top's real drive and load differ, as the table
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
top's side is measured right. The slice's timing is optimistic on its outputs.
With 16 fF on every output and 32 fF on ``scan_out``, the slice's worst setup
slack at SS falls to +1.7 ps on ``miss_valid``, +12.1 ps on ``fill_credit`` and
-50.3 ps on ``scan_out`` in func mode. The load in the slice constraints should
therefore rise to about 16 fF, and ``scan_out`` wants a buffer beside the slice
in the top. Neither is done yet.

Derivation
----------

Columns 0 and 1 (slices 0 to 3) are driven straight from the registers in the
west region, and columns 2 and 3 (slices 4 to 7) from the stations near
mid-die. Each input is launched by a plain register, and each output ends on a
register or on the enable of a clock gate. We derive each maximum from the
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
mean arrival. That gives 20.5 ps, so the minimum is 20 ps. A minimum of 0 was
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
pair in the set. The gate enables and the status bits take -30 and -20 ps, and
the credits and ``scan_out`` stay at 0.

Clock gate enables
~~~~~~~~~~~~~~~~~~

``miss_valid`` and ``interaction_valid`` are not captured by registers in the
top. Each one is the push of a gated queue (the coalescer's miss queue, the
miss station and the merge station's queue), and it reaches the enable of an
integrated clock gate through the entry select. The gate's latch closes at the
rising edge of the gate's clock, which arrives 70 to 100 ps before the slice's
registers, and the gate's setup is about 68 ps at SS. The capture part of their
share is therefore 150 to 190 ps, against about 40 ps for a register.

We budget these two ports as gate enables. The top's side is the clock gating
check at the latch, which the budget check and the flat timing both see, and
the maxima of 740 and 700 ps include it. Registering them in the top before the
gate would make them ordinary register captures, but it adds a cycle to the
miss and interaction credit loops and changes the top's RTL, which is frozen.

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

The view's insertion delay is within 1.6 ps of the slice's mean arrival at the
same clock transition (206.8 against 205.4 ps at SS, 124.0 against 122.7 ps at
FF), so it serves as the origin. Input pins that the view does not time are not
judged: ``scan_en``, and the 11 bits of ``fill_data`` and 5 bits of
``walk_data`` that the slice does not read, in every instance.

On the routed layouts of run rt-7 (commit 91d5129), the top and the slice that
it places, every session passes on both sides. The top's tables below are as
``make budget-table`` prints them, and the slice's three tables are joined into
one. Margins are the distance to the budget at the worst instance.

.. csv-table:: Top side, func mode, setup at SS: outside share at the worst pin (ps)
   :header: Group, Budget, u_slice_0 (R0), u_slice_1 (MX), u_slice_2 (R0), u_slice_3 (MX), u_slice_4 (R0), u_slice_5 (MX), u_slice_6 (R0), u_slice_7 (MX), Margin

   walk (input), 790, 399, 441, 711, 740, 479, 492, 726, 729, +50
   walk_done (output), 770, 499, 495, 257, 260, 282, 207, 542, 575, +195
   fill (input), 830, 472, 488, 759, 756, 523, 509, 735, 733, +71
   fill_credit (output), 680, 404, 344, 398, 403, 380, 385, 521, 585, +95
   miss (output), 680, 518, 446, 154, 184, 169, 129, 477, 486, +162
   miss_valid (output), 740, 661, 539, 372, 399, 306, 265, 516, 535, +79
   miss_credit (input), 740, 270, 211, 194, 174, 206, 220, 417, 536, +204
   interaction (output), 660, 442, 265, 232, 201, 358, 278, 314, 238, +218
   interaction_valid (output), 700, 508, 432, 541, 376, 406, 358, 379, 364, +159
   interaction_credit (input), 600, 209, 246, 183, 244, 240, 264, 235, 221, +336
   config (input), 830, 281, 298, 718, 622, 444, 356, 744, 736, +86
   status (output), 780, 287, 174, 197, 218, 485, 281, 678, 419, +102
   reset (input), 650, 218, 222, 252, 252, 242, 242, 355, 354, +295
   scan_in (input), 860, 799, 490, 775, 509, 700, 542, 783, 451, +61
   scan_out (output), 920, 504, 803, 532, 688, 555, 890, 461, 825, +30

.. csv-table:: Top side, func mode, hold at SS: outside share at the worst pin (ps)
   :header: Group, Budget, u_slice_0 (R0), u_slice_1 (MX), u_slice_2 (R0), u_slice_3 (MX), u_slice_4 (R0), u_slice_5 (MX), u_slice_6 (R0), u_slice_7 (MX), Margin

   walk (input), 20, 93, 129, 150, 146, 121, 90, 323, 321, +70
   walk_done (output), 0, 290, 281, 77, 75, 167, 90, 392, 407, +75
   fill (input), 20, 110, 126, 195, 220, 130, 124, 369, 356, +90
   fill_credit (output), 0, 211, 173, 211, 194, 250, 253, 379, 423, +173
   miss (output), -50, 210, 182, -37, -32, -24, -26, 165, 139, +13
   miss_valid (output), -30, 311, 101, 92, 86, 53, 18, 341, 232, +48
   miss_credit (input), 20, 181, 123, 109, 90, 123, 134, 300, 422, +70
   interaction (output), -32, -20, 23, -24, -27, 20, 17, 24, 25, +5
   interaction_valid (output), -30, 56, 44, 56, 0, 84, 20, 74, 58, +30
   interaction_credit (input), 20, 119, 153, 98, 156, 151, 176, 148, 131, +78
   config (input), 20, 86, 81, 347, 347, 131, 128, 405, 401, +61
   status (output), -20, 56, 89, 88, 33, 23, 20, 183, 276, +40
   reset (input), 20, 125, 128, 153, 153, 152, 153, 260, 260, +105
   scan_in (input), 15, 160, 319, 128, 327, 57, 256, 159, 286, +42
   scan_out (output), 0, 367, 170, 349, 47, 296, 168, 335, 156, +47

.. csv-table:: Top side, func mode, hold at FF: outside share at the worst pin (ps)
   :header: Group, Budget, u_slice_0 (R0), u_slice_1 (MX), u_slice_2 (R0), u_slice_3 (MX), u_slice_4 (R0), u_slice_5 (MX), u_slice_6 (R0), u_slice_7 (MX), Margin

   walk (input), 20, 36, 57, 63, 62, 62, 38, 160, 158, +16
   walk_done (output), 0, 148, 143, 38, 36, 78, 39, 201, 205, +36
   fill (input), 20, 42, 51, 99, 110, 70, 66, 190, 183, +22
   fill_credit (output), 0, 104, 84, 100, 93, 124, 120, 190, 214, +84
   miss (output), -50, 118, 106, -13, -13, -7, -8, 98, 87, +37
   miss_valid (output), -30, 156, 52, 42, 42, 25, 8, 168, 128, +38
   miss_credit (input), 20, 86, 51, 47, 38, 54, 58, 137, 196, +18
   interaction (output), -32, -3, 20, -5, -5, 19, 16, 18, 19, +27
   interaction_valid (output), -30, 28, 21, 22, -5, 44, 12, 34, 25, +25
   interaction_credit (input), 20, 48, 66, 41, 72, 68, 76, 67, 60, +21
   config (input), 20, 38, 35, 175, 172, 67, 63, 202, 198, +15
   status (output), -20, 26, 46, 44, 18, 12, 10, 101, 144, +30
   reset (input), 20, 52, 55, 68, 69, 65, 66, 120, 120, +32
   scan_in (input), 15, 94, 152, 76, 158, 26, 127, 85, 136, +11
   scan_out (output), 0, 177, 112, 167, 26, 149, 101, 161, 107, +26

In shift mode the top's hold figures at SS and FF are the same as in func, and
its setup figures differ only on the scan ports, where they are 4670 to 4861 ps
against 5000 (margins +230 on ``scan_in`` and +139 on ``scan_out``).

.. csv-table:: Slice side, func mode: worst slack of each group (ps)
   :header: Group, "Setup at SS", "Hold at SS", "Hold at FF"

   walk (input), +45.4, +83.1, +37.2
   walk_done (output), +188.8, +95.8, +51.6
   fill (input), +75.7, +86.0, +39.6
   fill_credit (output), +95.1, +283.2, +116.1
   miss (output), +158.6, +73.3, +10.4
   miss_valid (output), +82.9, +201.0, +64.1
   miss_credit (input), +203.3, +93.9, +45.3
   interaction (output), +215.7, +39.9, +4.3
   interaction_valid (output), +153.0, +160.0, +64.2
   interaction_credit (input), +340.0, +102.7, +48.9
   config (input), +96.2, +89.7, +41.0
   status (output), +103.9, +143.6, +45.2
   reset (input), +286.4, +109.7, +49.5
   scan_in (input), +68.3, +90.3, +38.1
   scan_out (output), +33.9, +80.9, +31.0

The slice's worst setup slack at SS becomes +33.9 ps (``scan_out``) against
+50.7 ps for its inner paths, and its worst hold at FF +4.3 ps
(``interaction_data[52]``) against +13.0 ps under the old budgets. In shift
mode the slice's hold figures are within 1.1 ps of these, and its setup slack
on the scan ports is +4752 ps.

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

* The slice was routed under the old budgets. The new ones take effect when the
  slice is laid out again, and the figures above must then be measured again on
  the new slice and its views.
* The slice's sign-off configuration still asks for every input minimum to be
  at most 0 and every maximum to be at least 529 ps. Its constraint check
  therefore fails on the new input minimums until the configuration takes the
  figures of this set.
* The output load and input drive of the slice constraints are below what the
  top presents, as described under Budgets. The slice's inputs were not timed
  under the top's input transition of up to 124 ps.
* The figures inside the slice rest on SRAM views that are typical only, so
  they are estimates.
