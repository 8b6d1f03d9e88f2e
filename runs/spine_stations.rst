Status and walk-done stations placed by region (rt-26 to rt-28)
================================================================

On the rt-25 top the far miss station sits in its region mid-spine, but the
two other one-bit stations for slices 4 to 7 are still free. The placer draws
their registers west toward the register file and the dispatch, which they
feed, so the slices' pins are left with the long hop. The budget check gave the
two tightest setup margins on the top's side to them:

::

    budget func SS setup u_slice_7 MX status output budget 780.0 measured 749.9 margin +30.1 met pin status_ready to u_status_station.out_bits[3]$_DFF_P_/D path 686.8 capture 63.1
    budget func SS setup u_slice_6 R0 walk_done output budget 770.0 measured 720.5 margin +49.5 met pin walk_done to u_walk_done_station.out_bits[2]$_DFF_P_/D path 655.5 capture 65.0

Both stations take a whole cycle on their output side, so we tried the fix of
the far miss station on them. Each trial rebuilt the top from the floorplan on
the slice of release 1.5, commit c90e252 with the one change that the table
names, 8 threads, and ran the budget check, port skew and flat timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - rt-26
     - status station fenced in a 10 x 10 um box east of the miss station's
       region (x 586.4 to 596.4 um)
     - Routed, DRC clean. ``status`` of ``u_slice_7`` fell to 191.0 ps. The
       tightest setup margin moved to ``walk_done`` of ``u_slice_6`` at
       +30.6 ps (739.4 of 770 ps). The new tree put the top's west registers
       26 ps later than on rt-25, and port skew rose to 23.3 ps at SS against
       the 25 ps limit, on the inputs of ``u_slice_3`` from
       ``u_dispatch.bus_data``.
   * - rt-27
     - as rt-26, and the walk-done station in a second 10 x 10 um box above
       it
     - Stopped at the first global route with 5 gcell edges over their
       adjusted capacity (the gate allows 4), at x 293.6, 304.4, 326.0 (two)
       and 509.6 um. None lies near the new boxes.
   * - rt-28
     - both stations added to the far miss station's region, so the layout
       keeps the box of rt-25
     - Routed, DRC clean. Every ``status`` and ``walk_done`` path of slices 4
       to 7 is at most 257 ps. ``miss_valid`` of ``u_slice_0`` into the
       coalescer's queue count, which none of the boxes touch, took 718.0 of
       its 740 ps, the tightest margin at +22.0 ps. The flow's port hold at FF
       ended at -1.5 ps against its 10 ps port margin.

Before and after
----------------

Flow figures of the three builds against rt-25 as the release 1.5 run rebuilt
it. rt-27 was not routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-25
     - rt-26
     - rt-28
   * - ``status`` of ``u_slice_7``, setup at SS, of 780 ps
     - 749.9 ps
     - 191.0 ps
     - 181.5 ps
   * - ``walk_done`` of ``u_slice_6``, setup at SS, of 770 ps
     - 720.5 ps
     - 739.4 ps
     - 244.3 ps
   * - ``miss_valid`` of ``u_slice_0``, setup at SS, of 740 ps
     - 574.5 ps
     - 613.9 ps
     - 718.0 ps
   * - Budget check, tightest setup margin on the top's side
     - +30.1 ps (``status``, ``u_slice_7``)
     - +30.6 ps (``walk_done``, ``u_slice_6``)
     - +22.0 ps (``miss_valid``, ``u_slice_0``)
   * - Budget check, tightest hold margin at SS and FF
     - +2.0 and +12.8 ps
     - +11.1 and +12.2 ps
     - +6.8 and +13.0 ps
   * - Port skew, func, largest at SS and FF
     - 18.5 and 17.0 ps
     - 23.3 and 19.4 ps
     - 21.4 and 18.3 ps
   * - Hold buffers after the tree and at the end
     - 1,384 and 2,257
     - 1,649 and 2,235
     - 1,997 and 2,242
   * - Flow's final setup and hold
     - +85.0 and +3.3 ps
     - +105.3 and +3.1 ps
     - +112.9 and -1.5 ps
   * - Flat timing, setup at SS, hold at SS and FF
     - +47.98, +21.00 and +3.26 ps
     - +47.98, +21.00 and +3.13 ps
     - +47.98, +21.00 and +3.79 ps

Diagnosis
---------

A region fixes the paths of the station that it holds, and each trial did so.
The tightest margin then moves to a path that no region touches and that only
the placement around it changed: ``miss_valid`` of ``u_slice_0`` ends in the
count of a coalescer queue in the west region, 143 ps longer on rt-28 than on
rt-25. The top's flow times each slice pin against the slice's own timing
view, and the slice uses well under its share of the cycle, so the repair sees
a path on the top's side as short of time only when it nears the whole cycle.
Below that, its length against the budget is left to placement, and every
layout that we built ends with a tightest margin between +22 and +31 ps.

The fix at the cause is a flow for the top that sees the budget at every slice
pin, for example a timing view of the slice in which each port's internal
share is the budget's complement, used for placement and repair while the
sign-off and flat timing keep the real view. We did not build it. rt-25 stays
the closing top, and the status station's hop stays in the open items.
