# Walk slice settings

set design twe_slice
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $kit/lef/$name.lef
  lappend macro_libs $kit/lib/NLDM/$name.lib
}

# Floorplan. The slice outline is fixed at RTL freeze from 52% utilization (cells and
# taps over the core outside the macros). With CONTEXTS at 4 the placed slice had about
# 6,100 um2 of cells and taps, and the nine macros take 8,708 um2 of the core. So the
# core needs 6,100 / 0.52 + 8,708 = 20,440 um2, which at the plan's aspect of 148 to 120
# is 158.8 x 128.7 um. We round up to 160 x 130 um.
set die_width 160.0
set die_height 130.0
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) die_width die_height
}
set core_margin_x 0.216
set core_margin_y 0.54
set macro_halo 1.0
set pin_channel 1.5

# SRAM band: bank, RAM, column, row and orientation of each macro
# Columns K0/K1 K2/K3 B0 B1 B2 B3 stand in pairs back to back. Each pair's pin edges
# face one gap: MY turns the pins, which all lie on the left edge, to the east.
set band {
  0 body b0 low MY
  1 body b1 low R0
  2 body b2 low MY
  3 body b3 low R0
  0 key k01 high MY
  1 key k01 low MY
  2 key k23 high R0
  3 key k23 low R0
}
set stack_orientation MY
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Layers and pins. Signals leave M1 to the cells' own pins and rails.
set routing_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Ports stand on the spine edge in one block per bus, in the order in which the top's
# stations for them follow along the spine: what comes from or goes to the west edge in
# the west half, the interaction records and the fill broadcast in the east half. Inside
# a block the pins take M5 and M3 in turn, so that the top's wires turn onto M4 and M6
# from one half and onto M2 and M4 from the other. The clock and reset keep to M5 in the
# middle, since the top's clock tree starts at M4. Each scan port stands over the
# stripe where its chain starts or ends.
set pin_layers {M5 M3}
set scan_pin_layers {M3 M5}
set clock_pin_layer M5
set pin_pitch 0.096
set pin_block_gap 1.0
set west_pin_blocks {scan_en walk_ miss_ {config_ status_}}
set middle_pins {core_clk rst_n}
set east_pin_blocks {interaction_ fill_}

# Placement
set place_density 0.55
set region_density_limit 0.60
set utilization_max 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan
set scan_chains 4

# Clock tree. The platform estimates clock wires at 51 ohm/um, while the tree runs
# on M5 at 19, so the estimate takes M5's values.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder spends skew on setup up to its bound. At 30 ps it clocked two
# branches of the five-context slice's port registers 20 ps late, and pairs across the
# slice ports reached 34.7 ps against the 25 ps port skew limit. At 15 ps they reach
# 15.6 ps.
set clock_max_skew 15

# Repair after the tree and after routing, at both corners. Only FF binds hold, since
# SS ends over 40 ps clear. The 3 ps of hold margin covers what the run rt-7 measured
# beyond the flow's own figure at FF: sign-off read the slice 0.5 ps worse on the
# same wires, and flat timing read the top 0.4 ps worse than the top alone.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 3
set port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx6f_ASAP7_75t_R

# Routing. At a flat 0.25 the global route overflowed on 66 edges, 62 of them on M6
# over the central gap, while M2 stood at 25% use. M6 already loses a strap every
# 4.32 um to the grid, so it keeps almost all of its tracks. M4 carries the escapes
# from the key SRAMs' pins, where the route after hold repair still overflowed at
# 0.2. M2, where the cells' pins are reached, keeps some in hand. Since the key
# SRAMs stand beside the probe rings, M6 carries a quarter of its tracks, and the
# tightest edges are vertical ones in the body gap of banks 0 and 1, where the hit
# queue's selects run the height of the band. They missed by one track, so M3 and M5
# keep 0.2 and 0.15.
set layer_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.05}
set detail_layers {M2 M6}
set setup_floor_at_global_route -25

# Each threshold needs fillers of its own implant beside it
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
