Hold repair at its cause
========================

The first full pass carried 5,153 hold buffers in each slice (rt-4) and 9,554 at
the top (rt-7), about 50,000 across the die. The flow now reports every hold
endpoint under the margin before each repair, grouped by launch and capture
(``scripts/hold_report.tcl``, written to ``4_cts.hold.rpt`` and
``5_route.hold.rpt`` of each level), and the area report of every stage counts
the hold buffers. This record gives what those reports showed, the four causes
and their fixes, and the counts before and after.

What the reports showed
-----------------------

On the rt-4 slice, after the tree and before hold repair, the endpoints with
negative hold slack were these (capture is the mean clock arrival at the
capturing registers, skew the mean of capture less launch). The report was
meant to list the endpoints under the margin, but it passed the margin in
seconds to a timer that counts picoseconds, so every report before commit
ee34fd8 lists only the endpoints under 0 ps:

::

    SS: 370 endpoints
    group                   endpoints  worst ps  deficit ps   capture ps    skew ps
    input>data                    367     -40.8       13045        253.9     -261.9
    input>scan                      3     -34.3          89        251.5     -259.5
    FF: 495 endpoints
    input>data                    380     -33.7       12419        147.5     -155.5
    register>sram                  86     -33.4        1340        149.7      -19.7
    input>scan                      3     -27.7          91        146.3     -154.3
    register>scan_other_gate       26     -10.2         322        148.0      -32.7

The top had 6 such endpoints at FF and none at SS. So the scan hops between
clock-gating groups were a minor share, and the chains were not the main cause.
The logs of the same runs show where the rest came from:

* The slice's input ports carried a minimum input delay of 0, below any real
  arrival, and gave 367 of the 370 endpoints at SS.
* The SRAMs were clocked about 24 ps after the registers feeding them, so 86
  SRAM inputs missed hold at FF.
* Setup repair resized every cell for slack and area even where setup met the
  margin, 12,356 cells of the slice after the tree (9,751 of them threshold
  swaps) and 11,141 on global routes. Hold then failed at 1,685 and 286 new
  endpoints, which took 2,556 and 1,310 buffers.
* Hold repair also padded ends that already met the margin. On extracted wires
  the slice had 4 endpoints under it, and the repair added 1,191 buffers. At
  the top the same step added 2,798 for 12 endpoints.

Fixes
-----

* Slice port minimums from the real drivers (doc/budgets.rst): 15 ps for the
  inputs (the top drivers' fastest clock-to-output and shortest wire, less the
  largest clock offset between the levels and 5 ps), 0 on ``scan_in``, which a
  top port drives.
* Each SRAM's clock buffer is driven from one level up the tree.
* Setup repair runs only where the worst slack misses the margin.
* Hold repair pads only the ends under the margin (a hook in ``tools/``).
* The hold margin is 3 ps at both levels, from what rt-7 measured beyond the
  flow's own figure at FF: sign-off read the slice 0.5 ps worse on the same
  wires, and flat timing read the top 0.4 ps worse than the top alone. SS hold
  ends over 20 ps clear, so only FF binds. The routed repair extracts every net
  exactly, since its quick extraction read the slice 3.8 ps better than the
  final one.
* Scan chains are grouped by the clock gate that clocks each flop, taken in
  serpentine order, and stitched only on the final placement. Stitched after a
  rough placement, as before, the chains pulled bank 2's read registers across
  two SRAMs and the global route overflowed there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, rt-4
     - Slice, closing layout
     - Top, rt-7
     - Top, closing layout
   * - Hold buffers after the tree
     - 2,611
     - 664
     - not counted
     - 1,188
   * - Hold buffers at the end
     - 5,153
     - 691
     - 9,554
     - 1,331
   * - Scan hops between clock gates
     - 4,412 of 8,297
     - 66 of 8,525
     - 7,127 of 13,611
     - 115 of 13,951
   * - Flow's final hold at FF
     - +13.0 ps
     - +1.8 ps
     - +13.8 ps
     - +2.6 ps
   * - Placed and routed cell area
     - 6,482 and 6,574 um2
     - 5,980 and 6,251 um2
     - as in rt-7
     - 8,232 and 9,181 um2

The closing layout is the one that ``make signoff`` rebuilt at 8574c2a. The
endpoints left before hold repair there are the slice's 330 input ports at FF
(up to 16.8 ps short with the 15 ps minimum) and the top's 386 input ports,
whose minimum of 0 the specification sets. The sign-off figures of hold at SS
and FF on that layout are in release-1.0.rst.

Not done: the top's east-edge buffers for wire length (about 11,000 inserted on
global routes, most of them for edges over the slices) were not looked at.

Hold buffers of the top
-----------------------

We traced every hold buffer of the rt-14 top to the registers that it
protects, on extracted wires. All 1,795 end at registers of the top, and none
serves a slice pin. 1,383 of them (117 um2) sit on the walk inputs, whose 193
ports each feed two registers of ``u_walk_input`` (386 endpoints), 300 on the
response inputs, and 104 on register paths and scan hops inside the top.

.. list-table::
   :header-rows: 1

   * - Endpoints protected
     - Buffers
     - After the tree
     - Added at routing
   * - walk inputs to their registers
     - 1,383
     - 1,361
     - 22
   * - response inputs to their registers
     - 300
     - 140
     - 160
   * - registers to registers in the top
     - 59
     - 25
     - 34
   * - scan hops
     - 45
     - 16
     - 29
   * - ``test_mode`` and lane ready inputs
     - 8
     - 8
     - 0

The west inputs have a minimum input delay of 0, counted from the top's
reference register. In the hold check the port launches at that register's
early clock arrival and the input register captures at its own late arrival,
and no common path is credited, so the 5% derates on the whole clock latency
and the 8 ps of uncertainty stand against a path of one port buffer. For
``walk_data[48]`` the two arrivals are 41 ps apart at FF and 63 ps at SS, and
before repair the walk endpoints were down to -37.0 ps at FF. The slice clock
pin buffers of rt-14 did not add to the count: hold into a slice is +35.1 ps
at FF at worst (``interaction_credit`` of ``u_slice_7``) and out of one
+21.0 ps (``interaction_data`` of ``u_slice_0``).

The input endpoints under 0 ps went only from 386 (rt-13) to 392 (rt-14), while
the buffers after the tree went from 1,188 to 1,550, so the growth is in chain
depth rather than in endpoints. The repair also overshoots: every walk
endpoint ends at least 16.4 ps clear at FF, about one buffer more than the
3 ps margin needs. Since the rt-13 database no longer exists, we could not show
which of the two changed between the runs. At routing, 140 of the 245 added
buffers serve only endpoints that already met the margin, most of them from
the hold step inside setup repair on the global routes, which the hold hook
does not limit. Those figures rest on placement estimates of the delay that
the buffers add, so they are estimates.

Not done: a top whose west input registers are clocked early would need fewer
of these buffers. That is a change to the top's tree that we did not try.


Port hold margin (rt-18, rt-19)
-------------------------------

Every port delay of the top counts from one reference register, the one nearest
the clock's mean arrival, so that a budget follows the tree. The flow picks it
with the slow and the fast corner loaded in one session and takes the register
nearest the mean at both; the sign-off command times one corner a session and
takes the register nearest the mean at that corner. The two can name different
registers, whose early arrivals at FF differ by a few picoseconds, and the hold
of every input and output port moves with them.

A ``make signoff`` run of a436304 (the rt-18 layout) on an earlier machine read
the top's hold at FF at -3.6 ps in both modes, on five paths from
``resp_data[61]`` to ``u_response_input.skid_data[61]``, where the flow had
read +3.3 ps and flat timing +1.01 ps. Its reference register at FF was
``u_lane_output_1.u_queue.g_entry[2].entry_data[57]``. That machine was
replaced before the run ended, so its logs are gone and only these noted
figures remain. Rebuilt on this machine from the same commit, with the same
hold buffer counts (1,549 after the tree, 1,864 at the end), the sign-off
command's timing alone (``signoff run signoff/twe_top.toml --only slack``)
failed the same way:

::

    FAIL  slack        37 of 39 items passed, 2271 s
            fail hold/func/FF: -0.003558 ns (at least 0), resp_data[61] to u_response_input.skid_data[61]$_DFF_P_/D; 9 of 31319 endpoints miss, by 0.01389 ns in all
            fail hold/shift/FF: -0.003558 ns (at least 0), resp_data[61] to u_response_input.skid_data[61]$_DFF_P_/D; 9 of 31319 endpoints miss, by 0.01389 ns in all

Its reference register at FF was
``u_lane_output_0.u_queue.g_entry[2].entry_data[144]``, and all nine misses are
``resp_data`` inputs into ``u_response_input``. Sign-off read the worst port
6.9 ps below the flow, more than the flow's 3 ps hold margin.

Run rt-19 (commit fe11025) therefore repairs the ports' hold as if their minimum
delays were 10 ps below the 0 that the constraints give: the top's constraints
take a flow-only offset, which the flow sets for the repairs after the tree and
on the routes alone, while placement, setup repair, the final report, the views
and sign-off read 0. The margin is the 6.9 ps measured above with a few picoseconds for
a reference that differs more; no target changes. The same timing alone passed
on rt-19, with the ports at FF no lower than +10.5 ps (``resp_data[114]``) and the
worst hold a scan hop inside the top at +3.0 ps:

::

    PASS  slack        39 of 39 items passed, 2268 s
    figures: period_ns=1.176 setup_slack_ns=0.11121 hold_slack_ns=0.003004

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-18
     - rt-19
   * - Hold endpoints under the margin after the tree, FF (input ports among them)
     - 449 (427)
     - 529 (507), the ports counted 10 ps stricter
   * - Hold buffers after the tree and at the end
     - 1,549 and 1,864
     - 1,713 and 2,090
   * - Timing repair buffers at the end, all causes
     - 19,982
     - 21,209
   * - Top's setup at SS, flow, after the routed repair
     - +134.9 ps
     - +119.3 ps
   * - Top's setup at SS, sign-off command
     - +143.4 ps (this machine)
     - +111.2 ps
   * - Top's hold at FF, sign-off command
     - -3.6 ps (earlier machine), -3.56 ps (this machine)
     - +3.0 ps (a scan hop; ports +10.5 ps)
   * - Flat timing, hold at FF
     - +1.01 ps (``resp_data[61]``)
     - +3.43 ps

The margin costs 226 hold buffers and 81 um2 of timing repair buffers.
