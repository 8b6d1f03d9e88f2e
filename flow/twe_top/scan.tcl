# Top scan: swap the flops, place roughly, stitch the top's own chains by clock and location.
# The column chains through the slices are wired in the RTL.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 1_floorplan $::env(FLOW_SDC)

scan_swap_flops scan_en $unscanned

# A quick placement gives the locations that the chains follow
global_placement -density $place_density -overflow 0.3 -skip_routability

set by_clock [dict create core_clk {} cfg_clk {}]
foreach inst [scan_flops {*} $unscanned] {
  set port [clock_port $inst]
  if {![dict exists $by_clock $port]} {
    error "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend by_clock $port $inst
}

foreach {clock chains} [list core_clk $core_chains cfg_clk $cfg_chains] {
  set ordered [order_chains [dict get $by_clock $clock] [llength $chains] 4.0]
  foreach chain $chains flops $ordered {
    stitch_chain [keep_synchronizers_inside $flops] "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

save_stage 2_scan
