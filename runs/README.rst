Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% derates, 10% on the SRAMs and the functional constraints, before the clock
tree (ideal clocks). Cell counts leave out taps and macros unless a column says
otherwise. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - syn-1
     - 471a31c
     - slice, 8 contexts
     - synthesis
     - -38
     - -500
     - not timed
     - not run
     - not run
     - 39,019 cells
   * - syn-2
     - 7998b68
     - top
     - synthesis
     - -57
     - not recorded
     - not timed
     - not run
     - not run
     - 41,171 cells
   * - pl-1
     - 471a31c
     - slice, 148 x 120 um
     - failed in the scan stage (GPL-0301, 100.8% utilization)
     - none
     - none
     - none
     - not run
     - not run
     - 47,285 cells
   * - pl-2
     - 471a31c
     - slice, 176 x 143 um
     - placement
     - +34
     - 0
     - not timed
     - not run
     - not run
     - 53.4% utilization
   * - syn-3
     - f8fa7a9
     - slice, 4 contexts
     - synthesis
     - -6
     - -22
     - not timed
     - not run
     - not run
     - 31,517 cells
   * - syn-4
     - f8fa7a9
     - top
     - synthesis
     - -33
     - -259
     - not timed
     - not run
     - not run
     - 32,779 cells
   * - pl-3
     - f8fa7a9
     - slice, 176 x 143 um
     - placement
     - +98
     - 0
     - -7
     - not run
     - not run
     - 34,760 cells, 37% utilization
   * - pl-4
     - f8fa7a9
     - top, 825 x 337 um
     - placement
     - -27
     - -40
     - +5
     - not run
     - not run
     - 41,703 cells and 8 slices
   * - pl-5
     - 72a1028
     - slice, 160 x 130 um
     - placement
     - +67
     - 0
     - -7
     - not run
     - not run
     - 37,840 cells, 51% utilization
   * - rt-1
     - 72a1028
     - slice
     - detailed route (finish stopped, DPL-0050)
     - +60
     - 0
     - +12
     - 0
     - 2 router markers
     - 75% with macros
   * - rt-2
     - 72a1028
     - slice
     - GDS and whole sign-off
     - +70
     - 0
     - +10
     - 0
     - 0
     - 6,592 um2 of cells
   * - rt-3
     - 312ab14
     - slice
     - GDS and whole sign-off (SIGNOFF FAIL: gatesim, structure, record)
     - +60
     - 0
     - +13 (FF), +41 (SS)
     - 0
     - 0
     - 6,574 um2 of cells, 41,250 placed cells
   * - rt-4
     - 899d4f0
     - slice, 160 x 130 um
     - GDS and whole sign-off (SIGNOFF PASS)
     - +60
     - 0
     - +13 (FF), +41 (SS)
     - 0
     - 0
     - 6,574 um2 of cells, 41,250 placed cells
   * - rt-5
     - 899d4f0
     - top, 761 x 312 um
     - GDS and whole sign-off (FAIL: IR drop, V6 spacing, unlisted crossings and constant outputs)
     - +81
     - 0
     - +12
     - 0
     - 135,982 V6 markers in 493 of 2,464 windows
     - 9,719 um2 of cells, 65,641 placed cells
   * - rt-6
     - uncommitted trial outline
     - slice, 162 x 132 um
     - stopped at global route, 2 edges over capacity
     - +40 after the tree
     - 0
     - not timed
     - 24 tracks on 2 edges
     - not run
     - 70% with macros
   * - rt-7
     - 91d5129
     - top, 761 x 312 um, new grid
     - GDS and whole sign-off (FAIL: levels, the slice's GDS rewritten since its run)
     - +108
     - 0
     - +13 (FF), +44 (SS)
     - 0
     - 0 in 493 of 2,464 windows
     - 9,689 um2 of cells, 65,122 placed cells
   * - rt-8
     - d135084
     - top, same layout as rt-7
     - power, IR drop and levels after the slice's repeated run (all pass)
     - as rt-7
     - 0
     - as rt-7
     - 0
     - as rt-7
     - 624 mW, IR 1.93% VDD and 2.05% VSS
   * - rt-9
     - 0c9c0d0
     - slice, 162 x 132 um probe
     - stopped at global route
     - -22.8 at global route
     - not timed
     - not timed
     - 2 edges
     - not run
     - not recorded
   * - rt-10
     - dc61c11
     - slice, 160 x 130 and 162 x 132 um, new band
     - GDS (flow timing, extracted)
     - +36.2 and +54.9
     - 0
     - +8.5 and +10.3 (FF)
     - 0
     - 0
     - not recorded
   * - rt-11
     - 0ecdc06
     - slice, both outlines, M3 and M5 reserves lowered
     - GDS (flow timing, extracted)
     - +29.7 and +57.5
     - 0
     - +9.8 and +13.5 (FF)
     - 0
     - 0
     - not recorded
   * - rt-12
     - 32896a2
     - slice both outlines and top, pin blocks
     - GDS (flow timing, extracted)
     - +43.5 and +41.0, top +16.6
     - 0
     - +13.0 and +12.9, top +13.3 (FF)
     - 0
     - 0
     - not recorded
   * - rt-13
     - 8574c2a
     - slice 160 x 130 um and top 761 x 312 um, closing layout
     - GDS (flow timing, extracted); sign-off in release-1.0.rst
     - slice +12.2, top +121.2
     - 0
     - slice +1.8, top +2.6 (FF)
     - slice 3 edges by one track, top 1
     - 0 and 0
     - slice 6,251 um2, top 9,181 um2 of cells; 691 and 1,331 hold buffers
   * - rt-14
     - 117d3a8
     - top 761 x 312 um on the rt-13 slice, slices balanced by their registers' mean clock arrival, lane output inverters fenced
     - GDS (flow timing, extracted); sign-off in release-1.1.rst
     - top +120.3
     - 0
     - top +3.3 (FF)
     - top 2 edges by one track
     - 0
     - top 9,237 um2 of cells; 1,795 hold buffers
   * - rt-15
     - 989b449, slice balance aimed at -6 ps (trial, not taken)
     - top on the rt-13 slice
     - GDS (flow timing, extracted) and port skew
     - top +88.2
     - 0
     - not recorded
     - top 1 edge by one track
     - 0
     - 1,825 hold buffers; 83 port pairs over 25 ps at SS in func, 2 in shift
   * - rt-16
     - 7a8b5f6
     - top on the rt-13 slice, slice balance in steps of every buffer size and threshold (not released)
     - GDS (flow timing, extracted) and port skew
     - top +53.6
     - 0
     - top +3.1 (FF)
     - top 2 edges by one track
     - 0
     - 1,787 hold buffers; no register pair over 25 ps at SS, 52 gate pairs
   * - rt-17
     - 6a3bd7e's grid and reserve, balance on global routes (trial, not taken)
     - top with M7 straps of 0.288 um and 0.2 and 0.15 on M3 and M5
     - GDS (flow timing, extracted), port skew and the IR check alone
     - top +135.4
     - 0
     - top +5.4 (FF)
     - none
     - 0
     - 3,982 port pairs over 25 ps at SS; IR 2.09% VDD, 2.23% VSS
   * - rt-18
     - a436304
     - top with the narrowed M7 straps and the reserve of rt-17, slices balanced on extracted wires (not released)
     - GDS (flow timing, extracted), sign-off timing, port skew, budget and flat timing
     - top +134.9
     - 0
     - top +3.3 (FF, flow); sign-off -3.6 (FF) on an earlier machine
     - none
     - 0
     - 1,549 and 1,864 hold buffers; no register pair over 25 ps at SS, 52 gate pairs
   * - rt-19
     - fe11025, the ports' hold repaired 10 ps below their minimum delays
     - top as rt-18
     - GDS (flow timing, extracted), sign-off timing, port skew, budget and flat timing; sign-off in release-1.2.rst
     - top +119.3
     - 0
     - top +3.2 (FF, flow, ports 10 ps stricter)
     - none
     - 0
     - 1,713 and 2,090 hold buffers; 3 register pairs over 25 ps at SS (26.6 ps), 52 gate pairs
   * - rt-20
     - 8e00727 and 69e73f4, the top's port register leaves narrowed by threshold
     - top as rt-19, 13 clock leaf buffers from L to R
     - GDS, sign-off whole, port skew, budget and flat timing; in release-1.3.rst and port_register_ranges.rst
     - top +112.0 (sign-off)
     - 0
     - top +3.0 (FF, sign-off)
     - none
     - 0
     - cells as rt-19; no register pair over 25 ps at SS or FF (22.0 and 23.5 ps), 52 gate pairs
   * - pl-6
     - 989b449, setup repaired at placement to the 10 ps margin
     - slice 160 x 130 um
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 6,035 um2 placed, 51.0% utilization (1.4 um2 short of 51%)
   * - pl-7
     - 989b449, port cells inserted before placement
     - slice 160 x 130 um
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 6,024 um2 placed, 50.9% utilization
   * - rt-21
     - 5d50853, the slices' valids kept off the top's clock gate enables
     - top as rt-20, slice unchanged
     - stopped at the first global route (5 vertical edges under an M7 strap)
     - not routed
     - not routed
     - not routed
     - 5 edges at the adjusted capacity
     - not run
     - 1,950 hold buffers after the tree
   * - rt-22
     - 2b68325 to fcf1fba, soft blockages under the top's M7 straps
     - top as rt-21, slice unchanged
     - GDS, port skew, budget and flat timing; sign-off whole in release-1.4.rst
     - top +123.0 (flow)
     - 0
     - top +6.9 (flow)
     - 1 edge at the adjusted capacity, none over the raw one
     - 0
     - 1,950 and 2,130 hold buffers; no pair over 25 ps at SS or FF (20.3 and 13.4 ps), no gate pair
   * - rt-23
     - 16c4e6e with the far miss station fenced above the miss pins of slices 4 and 5
     - top as rt-22, slice unchanged
     - GDS, port skew and budget
     - top +91.7 (flow)
     - 0
     - not recorded
     - not recorded
     - not recorded
     - 1,670 hold buffers after the tree; 34 pairs over 25 ps at SS (30.8 ps, inputs of u_slice_7)
   * - rt-24
     - as rt-23, with no pin buffer on a slice that the tree alone brings nearer its target
     - top as rt-23, slice unchanged
     - stopped at global route (setup -167.5 ps, below the -25 ps floor)
     - not routed
     - not routed
     - -18.8 (FF, global route)
     - not recorded
     - not run
     - not recorded
   * - rt-25
     - 10321e5, the far miss station fenced across the channel west of the last slice column
     - top as rt-22, slice unchanged
     - GDS, port skew, budget and flat timing; sign-off whole in release-1.5.rst
     - top +85.0 (flow)
     - 0
     - top +3.3 (flow)
     - none
     - 0
     - 1,384 and 2,257 hold buffers; no pair over 25 ps at SS or FF (18.5 and 17.0 ps)
   * - rt-26
     - c90e252 with the status station fenced beside the far miss station
     - top as rt-25, slice unchanged
     - GDS, port skew, budget and flat timing; not kept
     - top +105.3 (flow)
     - 0
     - top +3.1 (flow)
     - 3 edges over the adjusted capacity, none over the raw one
     - 0
     - 1,649 and 2,235 hold buffers; largest pair 23.3 ps at SS, 19.4 ps at FF
   * - rt-27
     - as rt-26, with the walk-done station in a second box
     - top as rt-25, slice unchanged
     - stopped at the first global route (5 edges over the adjusted capacity)
     - not routed
     - not routed
     - not routed
     - 5 edges over the adjusted capacity, none over the raw one
     - not run
     - not recorded
   * - rt-28
     - c90e252 with the status and walk-done stations in the far miss station's region
     - top as rt-25, slice unchanged
     - GDS, port skew, budget and flat timing; not kept
     - top +112.9 (flow)
     - 0
     - top -1.5 (flow, port hold at FF against the 10 ps port margin)
     - 3 edges over the adjusted capacity, none over the raw one
     - 0
     - 1,997 and 2,242 hold buffers; largest pair 21.4 ps at SS, 18.3 ps at FF
   * - wl-1
     - ffafa79 with CONTEXTS 4
     - top, RTL
     - testbench, all runs pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - workload at 1.46 probes a lookup: 3,509 tests per 1000 cycles
   * - wl-2
     - ffafa79 with CONTEXTS 5
     - top, RTL
     - testbench, all runs pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - workload at 1.46 probes a lookup: 4,240 tests per 1000 cycles
   * - wl-3
     - ffafa79 with CONTEXTS 6
     - top, RTL
     - testbench, all runs pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - workload at 1.46 probes a lookup: 4,607 tests per 1000 cycles
   * - wl-4
     - ffafa79 with CONTEXTS 8
     - top, RTL
     - testbench, all runs pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - workload at 1.46 probes a lookup: 4,741 tests per 1000 cycles
   * - pl-8
     - ffafa79 with CONTEXTS 5
     - slice, 5 contexts
     - GDS; not kept
     - +26.3 (flow, 6_final)
     - 0
     - not read
     - not read
     - not read
     - 31,943 cells at synthesis; placed 53.0%, strip 60.5% over its 60% limit
   * - pl-9
     - as pl-8, no sizing in global placement
     - slice, 5 contexts
     - GDS, views
     - +19.2 (flow, 6_final)
     - 0
     - not read
     - not read
     - not read
     - placed 52.8%, strip 59.8%
   * - pl-10
     - as pl-8, uniform target density
     - slice, 5 contexts
     - placement; not kept
     - not routed
     - not routed
     - not routed
     - not run
     - not run
     - placed 53.5% (over the band), strip 60.6%
   * - rt-29
     - d2736f0
     - top on the pl-9 slice
     - stopped at global route
     - -262.0 (global route)
     - -7,221
     - -6.3 (global route)
     - 3 edges over the adjusted capacity
     - not run
     - the setup repair took itself back for its hold cost
   * - rt-30
     - a84ec37 with hold repaired before setup at global route
     - top on the pl-9 slice
     - GDS, port skew, budget and flat timing; not kept
     - top +106.1 (flow)
     - 0
     - not read
     - 3 edges over the adjusted capacity
     - not read
     - largest pair 34.7 ps at SS, 26.6 ps at FF
   * - rt-31
     - as rt-30, slice tree skew bound 15 ps
     - both
     - GDS, port skew, budget and flat timing; not kept
     - slice +14.9, top +116.8 (flow)
     - 0
     - not read
     - not read
     - not read
     - largest pair 15.6 ps at SS, 20.5 ps at FF; fill_credit of u_slice_6 -9.1 ps against its budget
   * - rt-32
     - as rt-30, slice tree skew bound 20 ps
     - both
     - GDS, port skew, budget and flat timing; not kept
     - slice +20.0, top +98.1 (flow)
     - 0
     - not read
     - not read
     - not read
     - largest pair 27.8 ps at SS, 26.5 ps at FF; fill_credit of u_slice_6 -9.5 ps
   * - rt-33
     - 48a4419 (0d8d511 with the changes of rt-31 and the fill credit station in the far miss station's box)
     - both
     - GDS, every own layout check; its slice failed the floorplan check
     - slice +14.9, top +134.5 (flow)
     - 0
     - flat +16.9 at SS, +4.9 at FF
     - not read
     - not read
     - largest pair 19.0 ps at SS, 18.9 ps at FF; tightest budget margin +20.4 ps
   * - rt-34
     - 0d8d511 with the changes of rt-31 and the credit station in its own box
     - both
     - GDS, port skew, budget and flat timing; not kept
     - top +124.4 (flow)
     - 0
     - not read
     - not read
     - not read
     - walk_done of u_slice_6 -15.6 ps and an interaction hold budget -2.2 ps
   * - pl-11 to pl-17
     - c562715 with no setup repair at placement, and spreading settings
     - slice, 5 contexts
     - placement; not kept
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - placed 51.9%; one region of the floorplan check at 60.0% to 60.3%, over
   * - pl-18
     - c562715 with no setup repair at placement, overflow 0.05, and a second spread at 0.595
     - slice, 5 contexts
     - placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - placed 51.9%; regions 59.8%, 60.0%, 59.3%, 58.1% by the floorplan check
   * - rt-35
     - c562715 with pl-18, 8 threads
     - both
     - GDS, every own layout check; not kept
     - slice +15.5, top +142.2 (flow)
     - 0
     - not read
     - not read
     - not read
     - column 2 15 ps late on extracted wires; largest pair 35.1 ps at SS
   * - rt-36
     - as rt-35, top tree skew bound 15 ps
     - top
     - stopped at global route
     - -117.3 (global route)
     - -1,405
     - -4.4 (global route)
     - 7 edges over the adjusted capacity
     - not run
     - 
   * - rt-37
     - as rt-35, no skew on purpose in the top tree
     - top
     - GDS, port skew, budget and flat timing; not kept
     - as rt-35
     - 0
     - not read
     - not read
     - not read
     - largest pair 35.1 ps at SS
   * - rt-38
     - c562715 with pl-18 and the top tree bound to 20 ps, 8 threads (commit of the release 1.7 run)
     - both
     - GDS, every own layout check; kept
     - slice +15.5, top +96.8 (flow)
     - 0
     - flat +26.0 at SS, +3.2 at FF
     - see release 1.7
     - see release 1.7
     - largest pair 23.4 ps at SS, 19.5 ps at FF; tightest budget margin +12.0 ps (hold)

Runs rt-10 to rt-17 give the flow's own timing on extracted wires at 6_final, rt-18 and rt-19 the figures that the repair on extracted wires kept,
not the sign-off command's, and rt-20 the sign-off command's. The hold column at placement is with ideal clocks and says little. The routed
runs are timed by the sign-off command on extracted parasitics, with hold at SS
and FF. The slice's route is recorded in slice_route.rst, the top's in
top_route.rst, and the first full pass at both levels (rt-4 to rt-8), with flat
timing and the own checks, in first_pass.rst. The slice's congestion and pin plan
(rt-9 to rt-12) are in slice_congestion.rst, the hold repair's cause and the
closing layout (rt-13) and the top's hold buffers in hold_cause.rst, the slice
clock balance of rt-14 to rt-19 and the trial rt-15 in slice_balance.rst, the port hold margin (rt-18, rt-19) in hold_cause.rst, the top's port
register ranges (rt-20) in port_register_ranges.rst, the clock gates at the
slice ports (rt-21, rt-22) in port_skew_gates.rst, the far miss station's
region (rt-23 to rt-25) in miss_station.rst, the regions tried for the
status and walk-done stations (rt-26 to rt-28) in spine_stations.rst, the
workload and the count of contexts (wl-1 to wl-4, pl-8 to pl-10) in contexts.rst, the
layout of the five-context slice (rt-29 to rt-38, pl-11 to pl-18) in five_contexts_layout.rst, the two top
faults in top_faults.rst, the
top's routing reserve (rt-17, rt-18) in slice_congestion.rst, the trials against the slice's utilization figure (pl-6,
pl-7) in utilization.rst, the own checks on their settled rules
in own_checks.rst, the scan shift with the layouts' delays (sd-1) in
scan_shift_delays.rst, the traffic weighting of the floorplan in
floorplan_traffic.rst, and the release runs in release-1.0.rst,
release-1.1.rst, release-1.2.rst, release-1.3.rst, release-1.4.rst,
release-1.5.rst, release-1.6.rst and release-1.7.rst.
