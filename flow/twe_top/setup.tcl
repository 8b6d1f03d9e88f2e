# Subsystem top settings

set design twe_top
set macro_names {twe_slice}
set macro_lefs [list $::env(SLICE_VIEWS)/twe_slice.lef]
set macro_libs [list $::env(SLICE_VIEWS)/twe_slice_SS.lib]

# Floorplan around the slice outline: west region, four columns with channels, east region,
# two rows about the spine
set west_region 60.0
set channel 12.0
set east_region 24.0
set spine 50.0
set columns 4
set core_margin 0.54
set macro_halo 1.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Slice s stands in column s/2 and row s%2; the upper row is mirrored so that its ports face the spine
set row_orientations {R0 MX}

# Layers and pins. Signals leave M1 to the cells' own pins and rails.
set routing_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9
set west_pin_layer M4
set east_pin_layer M4
set south_pin_layer M5
set north_pin_layer M5
set pin_pitch 0.096
# The west and east pins stand in bands centred on the spine, where their buses run
set west_pin_band 170.0
set east_pin_band 90.0
set west_pin_groups {walk_ resp_ req_ reg_ cfg_clk cfg_rst_n}
set east_pin_groups {lane0_ lane1_ lane2_ lane3_}
set south_pin_groups {core_clk core_rst_n scan_en test_mode scan_in}
set north_pin_groups {scan_out}

# Power: bumps of each rail 50 um apart, each given as points on the M9 straps under its pad.
# M8 and M9 carry the current sideways from the bumps at 0.4 ohm a square. At 1.6 um
# every 10 um the top dropped 3.2% at the slices (run rt-5), so each pair of straps is as
# wide as the kit allows (2 um) with the 1 um spacing that width needs.
set bump_pitch 50.0
set bump_pad 16.0
set upper_strap_width 2.0
set upper_strap_spacing 1.0
set m9_pitch 6.0
set m8_pitch 6.0

# Placement
set place_density 0.5
set utilization_max 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan: the top's own chains, four on core_clk and one on cfg_clk; the reset synchronizers stay off
set core_chains {16 17 18 19}
set cfg_chains {20}
set unscanned {*reset_sync*}

# Clock tree. The slices' views give the insertion delay from core_clk to their
# registers (about 220 ps at SS), so the tree reaches their pins that much earlier
# than the top's own registers.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder spends skew up to its bound. At 30 ps it gave column 2 a buffer level
# more than the others, which came 15 ps late on extracted wires, beyond what the slice
# balance can take back, and port skew reached 35.1 ps. At 15 ps the global route
# overflowed on 7 edges.
set clock_max_skew 20
set slice_balance_limit 30
# Slice balance. The slice's registers at its ports span about 35 ps of clock arrival,
# and the top's registers at them about 25 ps, so the pairs across the ports stay within
# the 25 ps of the port skew limit only while the slice sits within a few picoseconds of
# the middle of the top's range. The tree's estimate was 4 to 15 ps early against the
# extracted wires (run rt-17), so the tree aims at -8 ps with buffers of the two faster
# thresholds, and the routed slice is set to 0 by the thresholds of those buffers, which
# move it in steps of 2 to 10 ps without moving a wire.
set slice_clock_buffers {}
foreach size {x2 x3 x4 x5 x6f x8 x10 x12 x12f} {
  lappend slice_clock_buffers BUF${size}_ASAP7_75t_SL BUF${size}_ASAP7_75t_L
}
set slice_balance_target_placed -8
set slice_balance_target_routed 0
set slice_clock_slew_limit 50

# Repair after the tree and after routing, at both corners. Only FF binds hold, since
# SS ends over 40 ps clear. The 3 ps of hold margin covers what the run rt-7 measured
# beyond the flow's own figure at FF: sign-off read the slice 0.5 ps worse on the
# same wires, and flat timing read the top 0.4 ps worse than the top alone.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 3

# The port delays count from the register nearest the clock's mean arrival, which the
# flow picks with both corners loaded and sign-off with one corner a session, so the
# two can name different registers. On the rt-18 layout, sign-off timed resp_data[61]
# from a reference whose early arrival at FF lay 8 ps from the flow's, and read hold
# -3.6 ps where the flow read +3.3 ps. Hold repair therefore reads the ports' minimum
# delays 10 ps below the 0 that sign-off reads, inputs and outputs alike; placement,
# setup repair and the final report keep 0.
set port_hold_margin 10
proc read_constraints_for_hold {} {
  set ::flow_port_min_delay [expr {-$::port_hold_margin}]
  read_constraints $::env(FLOW_SDC)
}
set port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx6f_ASAP7_75t_R

# Fillers of each threshold beside its own implant
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Each corner reads the kit's cells and the slice view written at that corner
proc read_top_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libraries $corner] [list $::env(SLICE_VIEWS)/twe_slice_$corner.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_top_stage {stage corners} {
  read_top_corners $corners
  read_db $::stage_dir/$stage.odb
  source $::kit/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  run_hook after_load
  sta::worst_slack -max
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
}
