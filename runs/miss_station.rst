Far miss station placed by region (rt-23 to rt-25)
==================================================

Slices 4 to 7 send their misses to the coalescer through one station in the
spine, ``u_miss_station``, whose 176 registers each take one slice's
``miss_key`` bit and feed the four entries of that slice's coalescer queue. On
the rt-22 top the placer had no reason to keep them together: the four loads
pulled each register west toward the queues at about x 300 um, and the
station spread from x 319 to 529 um. ``miss_key`` of ``u_slice_6``, whose pins
stand at x 635 to 645 um, then needed 678 ps of its 700 ps budget:

::

    budget func SS setup u_slice_6 R0 miss output budget 700.0 measured 678.4 margin +21.6 met pin miss_key[6] to u_miss_station.out_data[92]$_DFF_P_/D path 610.6 capture 67.8

The plan places one station for about every 350 um of wire. The fix is a
region that holds the station where the plan assumes it, between the miss
pins and the coalescer, in a box of 30 x 20 um in the middle of the spine.
Three trials were routed, each with the one change that the table names, on
the slice of release 1.4.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - rt-23
     - station fenced at x 454 to 484 um, just above the miss pins of slices 4
       and 5
     - Routed, every budget met, ``u_slice_6`` miss at 430 ps. Port skew
       failed at SS, 34 pairs up to 30.8 ps, all inputs of ``u_slice_7``. The
       new tree already brought that slice to 5.8 ps ahead of its port
       registers, and the fastest buffer that the balance puts on every slice
       clock pin took it 6.9 ps behind, which the leaf buffer trimmed to
       3.0 ps only.
   * - rt-24
     - as rt-23, and the balance leaves the pin buffer out where the tree
       alone is nearer its target (slices 0, 1, 6 and 7)
     - Stopped at global route, setup -167.5 ps. After global route 186 slice
       outputs missed hold at FF by up to 18.8 ps (``miss_key[5]`` of
       ``u_slice_4``, 0.9 ps of wire into the fence), and the setup repair of
       the lane 0 output path (-193 ps before repair) was taken back, since it
       cost hold slack.
   * - rt-25
     - station fenced at x 556 to 586 um, across the channel west of the last
       slice column, balance as in rt-22 (commit 10321e5)
     - Routed, 0 global route edges over capacity, every budget met,
       ``u_slice_6`` miss at 246 ps, port skew 18.5 ps at SS, flat timing met.
       Taken into the flow.

rt-23 put the station right on the pins of slices 4 and 5, which left their
paths into it almost without wire, and the hold of those paths then depended
on the clock tree's luck at each slice. rt-25 puts it about 100 um from the
pins of slices 4 and 5, 50 to 90 um from those of slices 6 and 7 and 270 um
from the coalescer queues. Its registers sit at x 556.5 to 585.0 um and y 145.8
to 165.2 um on 3_place. The balance change of rt-24 was not kept. It is sound
on its own, but it moved four slices' clocks at once and its run gave no
routed figures to judge it by.

Before and after
----------------

Flow figures of the rt-25 build in the working copy (commit 10321e5, 8
threads) against rt-22 as the release 1.4 run rebuilt it. The sign-off figures
of rt-25 are in release-1.5.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-22
     - rt-25
   * - Far miss station registers, x range on 3_place
     - 319.0 to 529.0 um
     - 556.5 to 585.0 um
   * - ``miss`` of ``u_slice_6`` and ``u_slice_7``, setup at SS, of 700 ps
     - 678.4 and 565.4 ps
     - 245.8 and 231.8 ps
   * - ``miss`` of ``u_slice_4`` and ``u_slice_5``, setup at SS, of 700 ps
     - 196.4 and 206.4 ps
     - 261.1 and 299.1 ps
   * - ``miss`` of slices 4 to 7, hold at FF, against -50 ps
     - -9.4 to 70.7 ps
     - 18.6 to 37.8 ps
   * - Budget check, tightest margin on the top's side
     - +1.1 ps (interaction hold at SS, ``u_slice_5``)
     - +2.0 ps (interaction hold at SS, ``u_slice_4``)
   * - First global route, edges at or over the adjusted capacity
     - 1
     - 0
   * - Hold buffers after the tree and at the end
     - 1,950 and 2,130
     - 1,384 and 2,257
   * - Flow's final setup and hold
     - +123.0 and +6.9 ps
     - +85.0 and +3.3 ps
   * - Port skew, func, largest at SS and FF
     - 20.3 and 13.4 ps
     - 18.5 and 17.0 ps
   * - Port skew, shift, largest at SS and FF
     - 17.5 and 8.8 ps
     - 18.4 and 11.5 ps
   * - Flat timing, setup at SS, hold at SS and FF
     - +47.98, +21.00 and +3.79 ps
     - +47.98, +21.00 and +3.26 ps

What it cost and what is open
-----------------------------

The flow's final setup fell from +123.0 to +85.0 ps, on a path inside the
coalescer (``request_key`` to ``entry_key``), which the fence does not touch
directly. The hold buffers after the tree fell by 566, but the repair on the
global routes added 688 of them inside the setup repair, on the walk and
response inputs (``u_response_input.skid_data[105]`` at -23.0 ps before it),
so the top ends with 127 more. The trace of those inputs is below. The
largest port skew pair at FF rose from 13.4 to 17.0 ps, still 8 ps inside the
limit. rt-23 showed that a fence can shift a slice's clock by more than the
balance can take back, so the port skew limit on a new top layout still rests
on the tree of that layout. rt-24 was not routed, so we have no figure for a
balance that leaves the pin buffer out.

The soft blockages under the M7 straps (port_skew_gates.rst) rested on one
placement. They now hold on two more: rt-23 passed the global route's gate, and
rt-25's first global route left no edge at or over its adjusted capacity.

The status station shows the same pattern and was left as it is. The register
that takes ``status_ready`` of ``u_slice_7`` sits at x 143 um on both layouts,
about 510 um from its pin, and the path took 750 ps of its 780 ps budget on
rt-25, against 682 ps on rt-22, which the budget check reports as the tightest
setup margin on the top's side (+30 ps). Regions for it were tried later
(rt-26 to rt-28, spine_stations.rst) and not kept.

Input hold on the global routes
-------------------------------

``make input-hold-trace`` times the hold of the walk and response input
registers at FF on the saved ``4_cts`` database, first on the placement
estimates that the tree's hold repair used and then on global routes set up as
the route stage sets them, before any repair. We ran it on the rt-25 build and,
with the same script, on the rt-22 build of the release 1.4 run.

.. list-table::
   :header-rows: 1

   * - Build
     - Placement estimate
     - Global routes
   * - rt-22
     - worst +4.2 ps, 0 registers under 3 ps
     - worst -13.3 ps, 109 registers under 3 ps
   * - rt-25
     - worst -0.7 ps, 55 registers under 3 ps
     - worst -32.0 ps, 625 registers under 3 ps

On the traced path, ``resp_data[105]`` into
``u_response_input.skid_data[105]``, the global routes made the capture clock
21.9 ps later (296.6 to 318.5 ps). Of that, 10.7 ps is the trunk stage of
``clkbuf_3_4_0_core_clk`` and 5.4 ps the stage of the response input's clock
gate. The reference register of the port delays moved by 8.0 ps only, and the
port's data reached the register 16.1 ps earlier, since its wire is shorter
than estimated. The slack fell from -0.1 to -30.1 ps:

::

    4_cts, placement estimate:  clkbuf_3_4_0_core_clk  37.2 ps   skid gate  36.3 ps   CLK 296.6 ps   slack  -0.1 ps
    4_cts, global routes:       clkbuf_3_4_0_core_clk  47.9 ps   skid gate  41.7 ps   CLK 318.5 ps   slack -30.1 ps

On rt-22 the same path moved by 6.8 ps at the capture and 5.6 ps at the
reference, and it started with +24.6 ps from the tree's repair. The rt-25 tree
feeds the west region's input registers from another level-3 branch, whose
routed trunk is slower than its estimate, and the tree's repair left those
registers at their limit. So the 688 buffers of the route stage repair what
the estimate missed. A fix at the cause would time the tree's hold repair on
routed clock nets, or give it a margin that this measured difference (about
30 ps on these inputs) justifies. Neither was tried, and the hold buffers stay
as recorded.
