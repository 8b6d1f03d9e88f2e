# Top floorplan: outline from the slice, eight slices about the spine, taps, grid and pins

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl

read_kit SS $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)
source $kit/setRC.tcl
run_hook after_load

# Outline
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster twe_slice]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]
# Rows and sites round the core down, and place_macro rounds slices up to the pin grid,
# so the core gets a row and a site to spare (the spine and the east region take them)
set row_height 0.27
set site_width 0.054
set layout_width [expr {$west_region + $columns * $slice_width + ($columns - 1) * $channel + $east_region}]
set layout_height [expr {2 * $slice_height + $spine}]
set layout_width [expr {(ceil($layout_width / $site_width) + 1) * $site_width}]
set layout_height [expr {(ceil($layout_height / $row_height) + 1) * $row_height}]
set die_width [expr {$layout_width + 2 * $core_margin}]
set die_height [expr {$layout_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um from slices of %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# Slices. place_macro rounds a slice up to the grid on which its pins meet their
# tracks, 144 nm for pins on M3 (36 nm) and M5 (48 nm), so the column pitch is rounded
# down to it to keep every channel within its width.
set pin_grid 0.144
set column_pitch [expr {floor(($slice_width + $channel) / $pin_grid) * $pin_grid}]
set first_column [expr {ceil(($core_margin + $west_region) / $pin_grid) * $pin_grid}]
for {set slice 0} {$slice < 2 * $columns} {incr slice} {
  set column [expr {$slice / 2}]
  set row [expr {$slice % 2}]
  set x [expr {$first_column + $column * $column_pitch}]
  set y [expr {$core_margin + $row * ($slice_height + $spine)}]
  set inst [one_instance twe_slice "u_slice_$slice"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $row_orientations $row]
  $inst setPlacementStatus FIRM
}

# Keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/twe_top/pdn.tcl

# Ports: tree memory and register port west, lanes east, clocks, resets and scan in the middle channel
set channel_left [expr {$core_margin + $west_region + 2 * $slice_width + $channel}]
set channel_right [expr {$channel_left + $channel}]
set spine_centre [expr {$core_margin + $slice_height + $spine / 2.0}]
place_pin_row left $west_pin_layer [expr {$spine_centre - $west_pin_band / 2}] [expr {$spine_centre + $west_pin_band / 2}] \
  $pin_pitch [ports_by_prefix $west_pin_groups] spread
place_pin_row right $east_pin_layer [expr {$spine_centre - $east_pin_band / 2}] [expr {$spine_centre + $east_pin_band / 2}] \
  $pin_pitch [ports_by_prefix $east_pin_groups] spread
place_pin_row bottom $south_pin_layer $channel_left $channel_right $pin_pitch [ports_by_prefix $south_pin_groups] centre
place_pin_row top $north_pin_layer $channel_left $channel_right $pin_pitch [ports_by_prefix $north_pin_groups] centre

# Reset synchronizers beside their reset pins. Left free, the placer drew the core one
# 190 um west along the spine toward its loads, and core_rst_n then crossed about 20
# buffers and missed its recovery check. The synchronized reset has a whole cycle.
set reset_box_size 10.0
fence_instances core_reset_sync [list [expr {$channel_left + $macro_halo}] $core_margin \
  [expr {$channel_right - $macro_halo}] [expr {$core_margin + $reset_box_size}]] u_core_reset_sync.*
set cfg_reset_pin [[$block findBTerm cfg_rst_n] getBBox]
set cfg_reset_y [expr {double([$cfg_reset_pin yMin] + [$cfg_reset_pin yMax]) / 2 / $units}]
fence_instances cfg_reset_sync [list $core_margin [expr {$cfg_reset_y - $reset_box_size / 2}] \
  [expr {$core_margin + $reset_box_size}] [expr {$cfg_reset_y + $reset_box_size / 2}]] u_cfg_reset_sync.*

# Lane output registers and their clock gates in the east region. Left free, the
# placer drew lane 0's output registers 550 um west, toward the merge station that
# fills them, and the lane ports' 420 ps budget was missed by 370 ps. The FIFOs stay
# outside: fenced there too, 4,181 nets had to enter the 24 um strip between the
# slices, which leave it 2,551 tracks.
# The region reaches 36 um into the spine as well, since in the strip alone they
# drew the FIFOs' wires to one spot of its west edge, four gcell edges past capacity.
set east_left [expr {$layout_width + $core_margin - $east_region}]
set spine_bottom [expr {$core_margin + $slice_height}]
fence_instances lane_outputs [list \
  [list $east_left $core_margin [expr {$east_left + $east_region}] [expr {$core_margin + 2 * $slice_height + $spine}]] \
  [list [expr {$east_left - 36.0}] $spine_bottom $east_left [expr {$spine_bottom + $spine}]]] \
  {u_lane_output_*.out_* u_lane_output_*.u_out_gate*}

# The registers give QN, so each drives the lane port through an inverter of its own.
# Those inverters join the fence. Left out, they piled up against its west edge in
# the spine, where the lane wires enter it, and a route of that placement left six
# shorts along the edge.
fence_output_inverters lane_outputs

# Far miss station and the fill credit station for slices 4 to 7 across the channel
# west of the last slice column, in the middle of the spine. Each miss station register
# feeds four entries of a coalescer queue, so left free the placer drew them from x 319
# to 529 um toward the coalescer, and miss_key of u_slice_6 took 678 ps of its 700 ps
# budget. The credit station, left free, stood at x 300 to 335 um, and fill_credit of
# u_slice_6 took 729 ps of its 720 ps budget. Here the pins of slices 4 to 7 lie within
# about 110 um of both.
set miss_station_left [expr {$first_column + 3 * $column_pitch - 20.0}]
fence_instances miss_station [list $miss_station_left [expr {$spine_bottom + 15.0}] \
  [expr {$miss_station_left + 30.0}] [expr {$spine_bottom + 35.0}]] {u_miss_station.* u_fill_credit_station.*}

save_stage 1_floorplan
report_stage 1_floorplan
