Layout of the five-context slice and the mended top (rt-29 to rt-34)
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
budget instead, and an interaction hold budget failed by 2.2 ps. We keep
rt-33.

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
the changes of rt-31. The changes of rt-33 are commit 48a4419. The sign-off
figures of this layout are those of the release 1.7 run.

The top flow still times the slice pins against the slice's own views and not
against the port budgets, so a station's place is left to the placer unless a
box fixes it, and the tightest budget margins move from layout to layout.
