Slice clock balance and the lane output fence (rt-14)
=====================================================

Run rt-14 is the top rebuilt on the unchanged rt-13 slice, with two changes:
the top's clock tree balances each slice by its registers' mean clock arrival
(commit 117d3a8), and the lane output registers' own inverters join the lane
output fence (commit 7f00184). The release 1.1 run rebuilt the same layout from
a clean clone, and the excerpts below are from that run's build.

What rt-13 showed
-----------------

On the rt-13 layout the port skew check counted 6,362 of 9,472 register pairs
across the slice ports over 25 ps at SS. The largest register pair was
43.9 ps and the largest clock gate pair 141.2 ps. On extracted wires each
slice's registers were clocked 21 to 27 ps after the top's registers at its
ports, and the top's tree had put a BUFx4 on every slice clock pin.

Diagnosis
---------

The slice's SRAMs are clocked one level up in its tree, ahead of its
registers. The timing view's clock tree paths run from the earliest clock pin
(an SRAM) to the latest register, so their midpoint lies below the registers'
mean arrival. Measured on the slice's extracted wires at a clock transition of
0:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean arrival (ps)
     - Midpoint of the view's paths (ps)
     - Difference (ps)
   * - SS
     - 208.0
     - 188.1
     - 19.9
   * - TT
     - 153.1
     - 139.2
     - 13.9
   * - FF
     - 122.7
     - 112.8
     - 9.9

The top's tree and the budget check both took the midpoint as the slice's
insertion delay. So the top clocked each slice about 20 ps late at SS, and the
budget check counted the top's side from an origin 20 ps early.

Fix
---

Each level's views now come with a clock file per corner that gives both
figures, committed beside the views. The top's tree and the budget check take
the midpoint at the pin's clock transition plus the difference. After the
tree, a slice that leads the top's port registers by more than 5 ps gets the
clock pin buffer of five sizes (BUFx2 to BUFx8) that brings it closest, at a
clock transition of at most 50 ps, or none if none is closer. The stage report
of the release 1.1 run (``4_cts.log`` and ``4_cts.slices.rpt`` of the top,
estimated wires):

::

    u_slice_0 with BUFx6f_ASAP7_75t_L: +6.0 ps, clock slew 20.2 ps
    u_slice_0 led the top's port registers by 10.3 ps: BUFx6f_ASAP7_75t_L on its clock pin, now +6.0 ps
    u_slice_3 led the top's port registers by 17.2 ps: BUFx6f_ASAP7_75t_L on its clock pin, now -0.3 ps
    top registers: mean core_clk arrival 449.5 ps
    u_slice_0  pin  242.6 ps, slew  20.9 ps, view  213.1 ps, registers   +6.3 ps from the 1260 top registers at its ports (449.4 ps)
    u_slice_3  pin  236.4 ps, slew  20.9 ps, view  213.1 ps, registers   +0.1 ps from the 1260 top registers at its ports (449.4 ps)

The tree builder leaves every slice 10 to 17 ps ahead, and the smallest step
that a buffer gives is about 16 ps (BUFx6f), so every slice takes a BUFx6f
and ends 0 to 6 ps behind on estimated wires. On extracted wires the slices
end 4.9 to 12.4 ps behind, about 6 ps later than the estimate.

The lane output fence
---------------------

The lane output registers drive their outputs through their own inverters
(644 cells), since the registers give QN. They stood outside the lane output
fence, and the legalizer piled them against the fence's west edge in the
spine, where the lane wires enter it, at up to 143% of a 1 um column. A route
of that placement with the new clock balance left six shorts on M2, M4 and M6
along that edge (x about 701 um, y 148 to 172 um). The inverters now join the
fence (``fence_output_inverters``), the column holds 44%, and the route ends
with no marker. That route's database was not kept, so no report excerpt of it
stands here.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-13
     - rt-14
   * - Register pairs over 25 ps across the slice ports, SS
     - 6,362 of 9,472
     - 157 of 9,472 (52 of them gate pairs)
   * - Largest register pair, SS
     - 43.9 ps
     - 27.0 ps
   * - Largest clock gate pair, SS
     - 141.2 ps
     - 124.7 ps
   * - Slices behind the top's port registers, extracted, SS
     - 21 to 27 ps
     - 4.9 to 12.4 ps
   * - Slice clock pin buffers
     - 8 BUFx4
     - 8 BUFx6f
   * - Top's global route
     - 1 edge over
     - 2 edges over, by 1 track
   * - Top's detailed route
     - 0 violations
     - 0 violations
   * - Top's flow timing, extracted (setup SS, hold FF)
     - +121.2 and +2.6 ps
     - +120.3 and +3.3 ps
   * - Top's hold buffers (after the tree, at the end)
     - 1,188 and 1,331
     - 1,550 and 1,795
   * - Top's routed cell area
     - 9,181 um2
     - 9,237 um2
   * - Tightest margin of the budget check, top's side
     - +8 ps (miss, setup)
     - +11 ps (interaction_credit, hold at FF)

Flat timing did not change: +47.99 ps setup and +21.00 ps hold at SS, and
+3.28 ps hold at FF, in every mode.

Open
----

* Port skew still fails: 105 register pairs of slices 0 to 2 at up to 27.0 ps,
  where the slices end 5 to 12 ps late on extracted wires, and all 52 clock
  gate pairs, whose gates are clocked ahead by design.
* Trial rt-15 (commit 989b449 with the balance aimed at -6 ps on estimated
  wires, the shift measured above; not taken into the flow) left seven slices
  without a clock pin buffer, 10 to 15 ps ahead on estimated wires. Port skew
  at SS then counted 83 pairs over 25 ps in func: the 52 gate pairs, now up to
  112.6 ps, and 31 register pairs of slices 4 and 5 at up to 26.3 ps, now on
  the early side. In shift, 2 scan pairs went over (27.8 ps), where rt-14 had
  none, and the top's flow setup slack fell from +120.3 to +88.2 ps. Even a
  slice balanced on its mean spans about -17 to +21 ps across its pairs
  (u_slice_0 in that trial), so the register pairs leave only a few
  picoseconds for the balance itself, against a buffer step of about 16 ps. A
  finer step needs another tap point in the tree, which was not tried.
* The top's hold buffers grew by 464. Before repair the report at FF holds 392
  endpoints of the top's input ports (386 at rt-13) and 6 others, all of them
  under 0 ps, since the report then filtered at 0 ps instead of the margin.
  Where the buffers went is traced in hold_cause.rst (Hold buffers of the top).

Balance on extracted wires (rt-16 to rt-19)
-------------------------------------------

The balance of rt-14 had a step of about 16 ps and judged the slices on
estimated wires, which put them 5 to 12 ps early. Four runs followed, each on
the unchanged rt-13 slice.

Run rt-16 (commit 7a8b5f6) tried every buffer size in all three thresholds on
the clock pin and then on the slice's own leaf buffer of the tree, which drives
that slice alone, aimed at -3 ps on estimated wires. The slices ended -0.7 to
-4.7 ps on that estimate, and no register pair across the slice ports was over
25 ps on extracted wires (23.5 ps at most at SS). It was not released, because
the grid change below came first.

Run rt-17 narrowed the top's M7 straps to give the global route a reserve
(slice_congestion.rst, Top reserve restored). The top's tree changed with the
grid, and the same balance left 181 register pairs over 25 ps. Judged against
the middle of the range of the top's port register arrivals instead of their
mean, and balanced again on the global routes, the slices ended 15 to 22 ps
late on extracted wires, and 3,982 pairs were over. Measured on that layout,
the placement estimate put each slice 4.1 to 14.9 ps earlier than the
extracted wires did, differently for each slice, and the global routes 15 to
22 ps earlier. No target on either estimate can place every slice within
the few picoseconds that the pairs allow.

Run rt-18 (commit 6a3bd7e) therefore keeps the estimate for a first step and
finishes on extracted wires. The tree puts a buffer on every slice clock pin
and sizes it and the leaf buffer in the two faster thresholds, aimed at -8 ps
on estimated wires. After routing and the routed repair, the flow extracts the
wires and sets the two buffers of each slice to the thresholds, out of nine
pairs, that bring the slice nearest the middle of the top's range. A threshold
moves a slice by 2 to 10 ps and shares the cell's layout, so no wire moves. From
the route stage's log of rt-18 (rebuilt from a436304 with ``make route-top``):

::

    u_slice_0 on extracted wires from +2.8 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +2.8 ps
    u_slice_1 on extracted wires from +1.9 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +1.9 ps
    u_slice_2 on extracted wires from +3.7 ps: BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL, now +3.7 ps
    u_slice_3 on extracted wires from +5.4 ps: BUFx12f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL, now +5.4 ps
    u_slice_4 on extracted wires from +2.4 ps: BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL, now +1.9 ps
    u_slice_5 on extracted wires from +3.0 ps: BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now -1.4 ps
    u_slice_6 on extracted wires from -1.0 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now -1.0 ps
    u_slice_7 on extracted wires from -1.2 ps: BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL, now -1.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-14
     - rt-18
     - rt-19
   * - Register pairs over 25 ps across the slice ports, SS
     - 105 of 9,472
     - none
     - 3 of 9,472
   * - Largest register pair, SS
     - 27.0 ps
     - 20.4 ps
     - 26.6 ps
   * - Largest clock gate pair, SS and FF
     - 124.7 and 70.3 ps
     - 117.9 and 65.7 ps
     - 117.3 and 65.7 ps
   * - Top's flow timing after the routed repair (setup SS, hold FF)
     - +120.3 and +3.3 ps
     - +134.9 and +3.3 ps
     - +119.3 and +3.2 ps (ports read 10 ps below their minimum delays)
   * - Top's hold buffers (after the tree, at the end)
     - 1,550 and 1,795
     - 1,549 and 1,864
     - 1,713 and 2,090
   * - Tightest margin of the budget check, top's side
     - +11 ps (interaction_credit, hold at FF)
     - +2.9 ps (interaction output, hold at SS, u_slice_5)
     - +7.0 ps (interaction output, hold at SS, u_slice_5)
   * - Flat timing, hold at FF
     - +3.28 ps
     - +1.01 ps
     - +3.43 ps

The gate pairs stay over 25 ps: their gates sit upstream of the registers that
they feed and are clocked ahead by design. The flat hold at FF of rt-18 is the
response input ``resp_data[61]`` into ``u_response_input``, a path of the top
alone, where flat timing read 2.3 ps less than the top's flow. The sign-off
command read that path at -3.6 ps in a run of the same commit, so rt-18 was not
released; hold_cause.rst (Port hold margin) gives the cause and run rt-19, which
repairs the ports' hold with a margin of its own.

On rt-19 the top's tree and hold buffers moved the middle of the top's port
register arrivals, and the thresholds left every slice 2.5 to 5.2 ps late on
extracted wires, each with both its buffers already in the fastest threshold
(SLVT), so that no threshold could move it earlier:

::

    u_slice_0 on extracted wires from +4.7 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +4.7 ps
    u_slice_1 on extracted wires from +2.8 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +2.8 ps
    u_slice_2 on extracted wires from +2.5 ps: BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL, now +2.5 ps
    u_slice_3 on extracted wires from +4.0 ps: BUFx12f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL, now +4.0 ps
    u_slice_4 on extracted wires from +8.6 ps: BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +3.9 ps
    u_slice_5 on extracted wires from +9.1 ps: BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +4.5 ps
    u_slice_6 on extracted wires from +4.3 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +4.3 ps
    u_slice_7 on extracted wires from +5.2 ps: BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL, now +5.2 ps

Three register pairs are then over 25 ps at SS (26.6 ps at most, u_slice_5 to
u_slice_7), beside the 52 gate pairs at up to 117.3 ps (65.7 ps at FF). A slice
that is late in the fastest threshold needs a smaller first step on estimated
wires or an earlier tap of the top's tree, which the balance does not yet try; the port skew row in the list of open items keeps
these figures.
