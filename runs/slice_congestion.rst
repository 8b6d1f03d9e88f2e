Slice congestion and pin plan
=============================

The slice routed at 160 x 130 um (rt-4), but the 162 x 132 um trial (rt-6)
stopped at its first global route, and the route stage had already been
changed to a full second global route because an incremental one overflowed
after hold repair. We looked for the cause before touching the layer
adjustments. Runs rt-9 to rt-12 below are the slice flow at both outlines on
four commits, and rt-12 also takes the top to its final stage. Figures come
from the flow's own reports and from its global route run again on each
level's 4_cts database with the flow's adjustments, once before and once after
the repair on the global routes, with the router's summary written out.

Diagnosis
---------

Run rt-9 repeats rt-6 on 0c9c0d0 and fails at the same two edges, 4 um in
front of the pin edge of bank 2's upper key SRAM:

::

    violation type: Vertical congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (87.2100, 75.2400) - (87.7800, 75.8100) on Layer -
    violation type: Vertical congestion
        comment: capacity:13 usage:14 congestion:1
        bbox = (87.7800, 75.2400) - (88.3500, 75.8100) on Layer -

Ten of the fifteen wires over the first edge are on M3 and five on M5. They
belong to the hit queue, whose registers and write and drain multiplexers the
placer had packed into the central gap as a column 20 um wide and 90 um tall.

The worst spot of the whole slice was elsewhere, though. At both outlines the
router put its tightest area just inside an SRAM's pin edge (bank 1's key SRAM,
or after repair bank 1's body SRAM), at 119 to 121% of what detailed routing
can fill, with 6 to 7% of the slice above 100%. At 160 x 130 um that area was
the window from (66.1, 6.8) to (68.4, 9.1) um. Above an SRAM only M5 and M6 are
free, and in that window M6 carried 37 wires at 160 x 130 um (34 at 162 x 132).
Eighteen were key words from bank 1's key SRAM on their way to registers 35 um
further west, and most of the rest were body words and their buffers on their
way from the body registers of banks 0 and 1 to the hit queue in the central
gap.

Counting the registers of each bank showed why. The plan puts the four probe
rings (address, memory and decide registers) in the central gap, which both key
columns face, but the placer had drawn all four into the west gap beside the
scheduler, which issues to them. The rt-4 layout here is the flow of 0c9c0d0
rebuilt, whose DEF after the clock tree is identical to that of the slice in
rt-7:

.. list-table::
   :header-rows: 1

   * - Registers, median x (um)
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - decide_key, rt-4 layout
     - 26.0
     - 25.1
     - 25.4
     - 26.6
   * - key_word, rt-4 layout
     - 33.4
     - 30.9
     - 32.7
     - 29.9
   * - Key SRAM pin edge, rt-4 layout
     - 69.3
     - 69.3
     - 90.6
     - 90.6

So every key word and every probe address crossed two SRAM columns on M6, the
one horizontal layer above them, and the body words crossed the same columns
the other way. M6 stood at 34% of its tracks over the slice and the global
route at 445 mm of wire.

Fix
---

We first held each bank's ring in front of its key SRAM with a placement
region. The scan swap recreates every flop, which drops it from its region,
so we tried it once with the group carried across the swap. The rings then
stayed in the central gap, and congestion rose to 26.7% of the slice above
100% with 1,005 edges over, since each ring's issue and miss wires then ran
from the scheduler into the band. The placer's choice was the better one.

So we moved the SRAMs instead (dc61c11). The key columns now stand at the west
end of the band, K0/K1 against the core edge and K2/K3 across the west gap from
it, and the bodies follow as B0 B1 B2 B3 with their pins in the other two gaps.
The rings sit between the key pins, next to the scheduler, and nothing on the
probe path crosses an SRAM. The west gap keeps the larger share of the band,
36%, for the rings. Every SRAM pin edge also gets a routing channel of 1.5 um
beyond its 1 um halo, made by cutting the rows there, so that the pins' M4
wires can turn onto M3 and M5 before they meet cells. Without the channel
this band order overflowed on 23 edges at 160 x 130 um, in the two body gaps,
and a 2 um channel pushed the strip along the spine edge to 60.3%, over
its 60% limit. A partial placement blockage over the hit queue's gap only
moved the queue to the top of the band, where 36 edges overflowed.

With the M6 crossing gone, the tightest edges were vertical ones in the gap of
banks 0 and 1, where the hit queue now stands. Its selects run the height of
the band, and with the pin plan below one of those edges missed by a track. M3
and M5 now keep 0.2 and 0.15 of their tracks in hand instead of 0.25 and 0.2
(0ecdc06).

Pin plan
--------

The slice's 645 ports were on M5 alone, spread over each half of the spine
edge. They now stand in one block per bus (32896a2), in the order in which
the top's stations for them follow along the spine: scan inputs, walk, miss,
configuration and status in the west half, core_clk and rst_n in the middle,
then interaction records and fill with the scan outputs in the east half
(the scan ports have since moved, as below).
Blocks are 1 um apart, and inside a block the pins take M5 and M3 in turn, each
layer's pins spread over the whole block. The two rows of the top see the same
plan, since MX keeps every x. The clock and reset stay on M5, because the
top's clock tree runs on M4 to M7. Port names and the port list are unchanged.

Pins on both M3 and M5 meet their tracks every 144 nm, and place_macro now
snaps a slice to that grid. The top's column pitch is therefore rounded to
144 nm, which keeps the widest channel at 11.94 um.

The floorplan check holds every block to one unbroken run on the spine edge,
each block to an even share of M5 and M3, and the clock and reset to M5. It
counts the pin channels as keep-outs and takes them out of the region
densities. It failed as it should on a placed slice with one cell moved into a
key SRAM's channel and on one with a walk pin moved from M3 to M5.

Results
-------

Global route figures are the first route and the route after repair, from the
run on 4_cts. Edges over are counted by that run, which accepts overflow and
so may stop a round earlier than the flow's own route. Margin is the number
of edges over when every layer keeps another 0.05 or 0.1 of its tracks in
hand. Final timing is the flow's at 6_final, extracted, at SS and FF.

.. list-table::
   :header-rows: 1

   * - Slice
     - rt-4 layout
     - rt-9
     - rt-10
     - rt-10
     - rt-11
     - rt-11
     - rt-12
     - rt-12
   * - Commit, outline
     - 0c9c0d0, 160 x 130
     - 0c9c0d0, 162 x 132
     - dc61c11, 160 x 130
     - dc61c11, 162 x 132
     - 0ecdc06, 160 x 130
     - 0ecdc06, 162 x 132
     - 32896a2, 160 x 130
     - 32896a2, 162 x 132
   * - Flow's global routes
     - pass
     - stop, 2 edges
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Edges over, first and second
     - 1, 2
     - 2, 2
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Overflow of the first pattern routes (edges)
     - 9,661
     - 12,095
     - 8,425
     - 8,658
     - 7,430
     - 7,672
     - 7,579
     - 7,281
   * - Tightest area, second route
     - 120%
     - 120%
     - 118%
     - 118%
     - 118%
     - 116%
     - 118%
     - 118%
   * - Slice above 100%, second route
     - 5.9%
     - 6.2%
     - 1.2%
     - 1.6%
     - 2.2%
     - 2.2%
     - 2.0%
     - 2.0%
   * - Margin at +0.05 and +0.1
     - 0, 65
     - 5, 139
     - 0, 47
     - 1, 45
     - not run
     - not run
     - 0, 26
     - 0, 26
   * - Global route wire, M6 use
     - 445 mm, 34%
     - 466 mm, 35%
     - 427 mm, 26%
     - 426 mm, 25%
     - 426 mm, 26%
     - 425 mm, 25%
     - 419 mm, 26%
     - 436 mm, 25%
   * - Setup, hold at first global route (ps)
     - +11.9, +2.8
     - -22.8, -4.1
     - +23.5, +0.6
     - +19.2, +3.4
     - +24.9, -0.9
     - +18.8, +3.9
     - +28.1, -0.7
     - +20.1, +2.1
   * - Setup, hold after repair (ps)
     - +27.3, +9.7
     - +45.1, +10.2
     - +22.6, +9.6
     - +29.6, +6.5
     - +24.8, +8.6
     - +25.2, +10.1
     - +26.9, +9.9
     - +25.4, +9.2
   * - Final setup, hold (ps), router markers
     - +50.7, +13.0, 0
     - not routed
     - +36.2, +8.5, 0
     - +54.9, +10.3, 0
     - +29.7, +9.8, 0
     - +57.5, +13.5, 0
     - +43.5, +13.0, 0
     - +41.0, +12.9, 0

At rt-12 the placed slice is 51.3% full, and its regions stand at 59.1% (strip
along the spine edge), 59.5% (key gap), 57.6% and 57.9% (body gaps) of the area
left once halos and channels are taken out.

Top
---

The top was placed and routed at rt-12 with the slice's new views and the
layer adjustment at 0.0. Its first global route had no edge over, and the top
reached its final stage with +16.6 ps of setup, +13.3 ps of hold and no router
marker. Run again on 4_cts, its route put the tightest area at the pin edge of
slice 2, from (389.9, 128.8) to (392.2, 131.1) um, at 118% of what detailed
routing can fill, with 0.5% of the die above 100%.

On the layout of dc61c11, with all pins still on M5, the same first route had
stopped on one edge with no track at all, where a hold buffer and the scan flop
it drives stood one above the other under an M7 strap, whose via stacks down to
M2 block M3 to M6. The pin plan changed the top's global route little:

.. list-table::
   :header-rows: 1

   * - Top, edges over at 4_cts
     - Pins on M5 (dc61c11)
     - Pin plan (32896a2)
   * - All layers at 0.0
     - 1
     - 0
   * - M2 to M6 at 0.05
     - not run
     - 4
   * - M2 to M5 at 0.1, M6 at 0.05
     - 15
     - 5
   * - M3 or M7 alone at 0.1
     - not run
     - 2
   * - The slice's adjustments
     - 356 (0.25 on M3, 0.2 on M5)
     - 263 (0.2 on M3, 0.15 on M5)

Scan ports
----------

The scan stage now stitches each chain down one stripe of the core and back
up the next, and the floorplan first placed each scan port by trading its
shape with the bus pin nearest to its stripe. That left walk, interaction and
fill pins at the far ends of the edge, in the old scan blocks, and the
floorplan check failed on the block order. The scan ports now take free
tracks within 5 um of their stripes' centres, scan inputs on M3 and outputs on
M5, and no bus pin moves (96a62dd). On the merged flow at 160 x 130 um both
global routes leave no edge over, where the traded pins left two edges one
track over, and the slice ends with +28.6 ps of setup, +3.2 ps of hold and no
router marker. The floorplan check and the early sign-off run pass on it. The
check failed as it should on a placed slice with scan_in[0] moved 110 um from
its stripe. The merged top, placed against this slice, routes with no edge
over at 0.0 and ends with +89.1 ps of setup, +4.9 ps of hold and no router
marker. Its global route still takes no reserve: 0.05 on M2 to M6 leaves 13
edges over and 0.1 leaves 161, with the tightest area at the pin edge of
slice 6, beside the lane output fence, at 121%.

What failed or stays open
-------------------------

The top's layer adjustment stayed at 0.0 through release 1.1. Every nonzero
setting we tried then left edges over, and they were not at the slice pins.
They were vertical edges of 1 to 8 tracks in the via stack columns under the M7
straps and horizontal edges crowded by clock leaf nets, where cutting one track
in ten already exceeds the capacity. A reserve of 0.1 in a band 2.28 um deep
along both slice rows gave 303 edges, and a 2 um channel in front of the slices'
pin edges in the top made it worse, 37 edges at 0.05 against 6 without it on
the same slice. How the top's reserve was restored is told below.

On the merged flow the 162 x 132 um probe routes without overflow but ends
with +3.1 ps of setup and -1.9 ps of hold. That flow keeps 3 ps of hold
margin instead of 10, and we did not look further into it.

The routed repair in rt-10 at 160 x 130 um left two edges in its congestion
report, which the detailed router then cleared. At rt-11 and rt-12 that report
is empty. The plan still describes the old band order and a central gap with
the four decide loops, and the floorplan picture in the documents is of the
old slice. Apart from the early run on the placed slice, the sign-off command,
flat timing, IR drop and the hand-off views were not run on these layouts.


Top reserve restored (rt-17, rt-18)
-----------------------------------

Global routes of the ``4_cts`` databases of the rt-14 and rt-16 tops, which take
seconds, showed where a reserve fails. With 0.05 on M2 to M6 the route left 10
edges over, and with 0.1 on every layer 76. The horizontal ones lie in the
spine, most of them in columns under the M7 straps near the lower row's pin edge
(x about 287, 341 and 423 um), where the spine's buses cross the via stacks. A
reserve on the vertical layers alone came close: 0.2 on M3 and M5 left one edge,
two tracks over, in a column where a leaf clock buffer of the tree and the walk
station's clock gate stood one row apart under a strap, with one vertical track
left between them. Moving every clock cell out of the strap columns cleared that
edge, but other nets took its place under other straps, and the route stage at
0.15 on both layers stopped on 6 edges.

The cause is the via stacks. Each M7 strap was 0.544 um wide, and its stacks
down to the M2 rails, every 0.54 um along the strap, block M3 to M6 across that
width. M7 carries current only about 3 um to the next M8 strap, so we narrowed
the straps to 0.288 um. That gave M3 and M5 11% more tracks over the die, and
with the slice's reserve on them (0.2 on M3, 0.15 on M5) neither global route of
the top leaves an edge over, and detailed routing ends with no marker (rt-17 and
rt-18). The horizontal layers keep no reserve: 0.05 on every layer left 14 edges
over, all of them horizontal, again where the buses cross the stacks. The
sign-off command's static drop of the rt-17 top rose from 1.92% to 2.09% on VDD
and from 2.05% to 2.23% on VSS, under the top's 2.5% (a run of its IR check
alone on that layout).

