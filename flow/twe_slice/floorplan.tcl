# Slice floorplan: outline, SRAM band, taps, grid and pins

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl

read_kit SS $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)
source $kit/setRC.tcl
run_hook after_load

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit/openRoad/make_tracks.tcl
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# SRAM band along the far edge. The key columns stand at the west end, so the four probe
# rings sit between their pins in the west gap, beside the scheduler that issues to them.
# With the keys in the middle, the placer still drew the rings west, and every key word and
# probe address crossed two SRAM columns on M6, the one horizontal layer above them.
set db [ord::get_db]
set body_width [expr {double([[$db findMaster fakeram_256x128] getWidth]) / $units}]
set key_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $units}]
# The key gap holds the four probe rings, so it gets a larger share
set band_free [expr {$core_right - $core_left - 6 * $body_width}]
set key_gap [expr {0.36 * $band_free}]
set body_gap [expr {0.32 * $band_free}]

set x_k01 $core_left
set x_k23 [expr {$x_k01 + $body_width + $key_gap}]
set x_b0 [expr {$x_k23 + $body_width}]
set x_b1 [expr {$x_b0 + $body_width + $body_gap}]
set x_b2 [expr {$x_b1 + $body_width}]
set x_b3 [expr {$x_b2 + $body_width + $body_gap}]
# Stacked key SRAMs stand apart, because abutted, the lowest pin of the upper one
# lies 48 nm above the M4 blockage of the lower one and its wire breaks M4 spacing
set key_stack_gap 0.96
set y_low $core_bottom
set y_high [expr {$core_bottom + $key_height + $key_stack_gap}]

foreach {bank kind column row orientation} $band {
  set master [expr {$kind eq "body" ? "fakeram_256x128" : "fakeram_256x64"}]
  set inst [one_instance $master "*u_bank_${bank}*u_${kind}_ram*u_macro"]
  place_macro -macro_name [$inst getName] -location [list [set x_$column] [set y_$row]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Key stack in the west end of the spine strip, pins facing the scheduler.
# place_macro rounds up to the 48 nm pin grid, so we ask one step lower to stay inside the core.
set stack [one_instance fakeregfile_128x64 "*u_scheduler*u_stack*u_macro"]
set stack_master [$db findMaster fakeregfile_128x64]
set stack_width [expr {double([$stack_master getWidth]) / $units}]
set stack_height [expr {double([$stack_master getHeight]) / $units}]
place_macro -macro_name [$stack getName] -location [list $core_left [expr {$core_top - $stack_height - 0.048}]] -orientation $stack_orientation
$stack setPlacementStatus FIRM

# Keep-outs and taps. The rows stop short of each SRAM by the halo and, beside its pin
# edge, by a routing channel as well, since every pin leaves on M4 and turns onto M3 or M5
# within the first microns. The SRAMs stand back to back or against the core edge, so
# the wider cut falls only in front of the pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$macro_halo + $pin_channel}] -halo_width_y $macro_halo

source $::env(FLOW_DIR)/twe_slice/pdn.tcl

# Ports on the spine edge in blocks by bus, clock and reset in the middle. The pins start
# clear of the key stack and its channel.
set middle [expr {$die_width / 2.0}]
set stack_east [expr {$core_left + $stack_width + $macro_halo + $pin_channel}]
place_pin_blocks top $pin_layers $stack_east [expr {$middle - 0.5}] $pin_pitch $pin_block_gap $west_pin_blocks
place_pin_row top $clock_pin_layer [expr {$middle - 0.5}] [expr {$middle + 0.5}] $pin_pitch $middle_pins centre
place_pin_blocks top $pin_layers [expr {$middle + 0.5}] $core_right $pin_pitch $pin_block_gap $east_pin_blocks

place_scan_pins $scan_pin_layers $scan_chains $pin_pitch

save_stage 1_floorplan
report_stage 1_floorplan
