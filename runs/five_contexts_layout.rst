Layout of the five-context slice and the mended top (rt-29 to rt-38)
=====================================================================

With ``CONTEXTS`` at 5 and the mended coalescer and register crossing, both
levels were laid out again on their frozen outlines. The slice placement is
that of pl-9 (no placer sizing, see the record Walk contexts and queue
depths). Each run rebuilt what its change touched with 7 or 8 threads and was
judged by ``make budget-check port-skew flat-timing``. Timing below is the
flow's own at 6_final, on extracted wires at SS.

The first top (rt-29) stopped at global route. After ``repair_design`` the
lane output paths missed by 300.9 ps, and the setup repair reached +72.9 ps,
but took itself back::

    [INFO RSZ-9930] The repair is taken back (WNS 72.867, TNS 0.0, area -0.5%): it cost hold slack.
    Error: route.tcl, 67 setup slack -262.0 ps at global route, below -25.0 ps: not worth a detailed route

The setup repair checks hold as it goes, and the tree's hold misses (-14.6 ps
at the first global route) were still open. Without buffering, and without
buffer removal, it took itself back the same way. With hold repaired first
(rt-30) the setup repair kept +77.6 ps, and the top routed at +106.1 ps.

Port skew then failed. The slice's tree builder spends skew on setup up to
its bound of 30 ps, and in the five-context slice it clocked two branches of
port registers about 20 ps late (``clkbuf_5_10__f`` and ``clkbuf_6_1__f``,
470 ps against 444 to 455 ps for the others at SS in the flat session). Bound
to 15 ps (rt-31) the largest pair fell to 15.6 ps, and at 20 ps (rt-32) it
was 27.8 ps.

On both, ``fill_credit`` of ``u_slice_6`` missed its budget::

    budget func SS setup u_slice_6 R0 fill_credit output budget 720.0 measured 729.1 margin -9.1 MISS pin fill_credit to u_fill_credit_station.out_bits[2]$_DFF_P_/D path 667.2 capture 61.9

The placer had put the fill credit station of slices 4 to 7 at x 300 to
335 um, toward the broadcast that its registers feed, 360 um from the pin at
x 693.6 um. In the far miss station's box (rt-33) every check passed. In a box
of its own east of that one (rt-34), ``walk_done`` of ``u_slice_6`` missed its
budget instead, and an interaction hold budget failed by 2.2 ps. The fence of
rt-33 was kept, but its slice then failed the floorplan check (next section).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice setup
     - Top setup
     - Port skew, SS and FF
     - Budget check
   * - rt-29
     - first top on the pl-9 slice
     - +19.2 ps
     - stopped at global route (-262.0 ps)
     - not run
     - not run
   * - rt-30
     - hold before setup at global route
     - +19.2 ps
     - +106.1 ps
     - 34.7 and 26.6 ps, 481 and 15 pairs over 25 ps
     - passes
   * - rt-31
     - and slice skew bound 15 ps
     - +14.9 ps
     - +116.8 ps
     - 15.6 and 20.5 ps
     - ``fill_credit`` of ``u_slice_6`` -9.1 ps
   * - rt-32
     - as rt-31 at 20 ps
     - +20.0 ps
     - +98.1 ps
     - 27.8 and 26.5 ps, 192 and 46 pairs over
     - ``fill_credit`` of ``u_slice_6`` -9.5 ps
   * - rt-33
     - rt-31 with the fill credit station in the far miss station's box
     - +14.9 ps
     - +134.5 ps
     - 19.0 and 18.9 ps
     - passes, tightest +20.4 ps (setup, ``walk_done`` of ``u_slice_6``),
       hold +10.4 ps at SS and +12.3 ps at FF
   * - rt-34
     - rt-31 with the credit station in its own 10 x 10 um box
     - +14.9 ps
     - +124.4 ps
     - 18.3 and 22.4 ps
     - ``walk_done`` of ``u_slice_6`` -15.6 ps, interaction hold -2.2 ps

Flat timing passed on rt-30 to rt-34. On rt-33 it gives setup +54.1 ps at SS,
and hold +16.9 ps at SS and +4.9 ps at FF, in func, and the shift sessions
pass. rt-29 and rt-30 ran on commit a84ec37, rt-31 and rt-32 on the same
commit with the slice's bound changed, and rt-33 and rt-34 on 0d8d511 with
the changes of rt-31. The changes of rt-33 are commit 48a4419.

Region densities at placement (pl-11 to pl-18)
-----------------------------------------------

The sign-off run of the rt-33 slice failed its fault check, because the clean
slice already failed the floorplan check, which CI also runs::

    FAIL density strip          60.4% of 6450 um2, limit 60%
    FAIL density gap 0          60.5% of 1383 um2, limit 60%
    FAIL density gap 1          61.8% of 1185 um2, limit 60%

The floorplan check takes the SRAMs' keep-outs out of each region, where the
utilization check counts them, so its regions are smaller. With 6,246 um2 of
cells the four regions averaged 61.2% by that measure, and no placement could
keep each under 60%. At placement the setup repair had sized 13,010 cells,
most of them on paths that met (RSZ-9969), for 98 um2. The slice now leaves
setup to the repair after the tree, as it does for the ports, which places
6,141 um2 (51.9%) and averages 59.3% over the regions. The remaining trials
spread the cells more evenly:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement after the change above
     - Strip, gaps 0, 1, 2 (floorplan check)
   * - pl-11
     - as before
     - 59.5%, 59.6%, 60.3%, 58.7%
   * - pl-12
     - overflow 0.05
     - 59.5%, 59.7%, 60.2%, 58.7%
   * - pl-13
     - a second, incremental spread after the repair's buffers
     - 59.9%, 60.0% (over), 59.4%, 57.4%
   * - pl-14 to pl-17
     - pl-13 with overflow 0.05, a uniform target, a target of 0.595, or
       routability-driven spreading
     - gap 0 at 60.0% to 60.2%, over
   * - pl-18
     - overflow 0.05 in the first spread and a target of 0.595 in the second
     - 59.8%, 60.0%, 59.3%, 58.1%, all within the limit

We keep pl-18. The key gap, which holds the four probe rings, stays at the
limit, so the margin is nil, and any growth of the slice will fail this check.
Runs pl-11 to pl-18 used 7 threads on commit c562715.

Eight threads (rt-35 to rt-38)
------------------------------

Runs rt-29 to rt-34 and pl-8 to pl-18 used 7 threads, and the release and CI
use 8, with which the placer and router give other layouts. The slice of
pl-18 rebuilt with 8 threads places the same (51.9%, gap 0 at 60.0%) and
routes at +15.5 ps. On its top (rt-35) port skew failed again, at 35.1 ps:
the top's tree clocked column 2 about 15 ps late, and the slice balance,
whose clock pin and leaf buffers of ``u_slice_4`` and ``u_slice_5`` were
already the fastest it has, could not bring them back::

    u_slice_4 on extracted wires from +15.7 ps: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, now +15.6 ps

The top's tree builder spends skew up to its bound of 30 ps, as the slice's
did. Bound to 15 ps (rt-36) the global route overflowed on 7 edges. With no
skew on purpose (``-may_skew 0``, rt-37) the tree came out as on rt-35. Bound
to 20 ps (rt-38) column 2 came within 4.8 ps of the mean on extracted wires,
and every own layout check passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Top tree bound
     - Top setup (flow)
     - Port skew, SS and FF
     - Budget check
     - Flat timing, setup and hold at SS, hold at FF
   * - rt-35
     - 30 ps
     - +142.2 ps
     - 35.1 and 26.3 ps, 268 and 1 pairs over 25 ps
     - passes
     - passes
   * - rt-36
     - 15 ps
     - stopped at global route, 7 edges over
     - not run
     - not run
     - not run
   * - rt-37
     - 30 ps, no skew on purpose
     - as rt-35
     - 35.1 and 26.3 ps
     - passes
     - passes
   * - rt-38
     - 20 ps
     - +96.8 ps
     - 23.4 and 19.5 ps
     - passes, tightest +26.4 ps (setup, ``scan_in`` of ``u_slice_6``),
       hold +12.0 ps at SS and +13.7 ps at FF
     - +43.3 ps, +26.0 ps, +3.2 ps

We keep rt-38, the layout of the release 1.7 run. Its port skew keeps only
1.6 ps of the limit at SS. Runs rt-35 to rt-38 used 8 threads on commit
c562715 with the slice flow of pl-18.

The top flow still times the slice pins against the slice's own views and not
against the port budgets, so a station's place is left to the placer unless a
box fixes it, and the tightest budget margins move from layout to layout.
