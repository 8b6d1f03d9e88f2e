# Top placement: timing-driven at the slow corner against the slices' views, repair, legalise

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 2_scan $::env(FLOW_SDC)
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
check_macros

# The M7 straps' via stacks down to the M2 rails block M3 to M6 under each strap, so
# a cell placed there reaches its pins only from the columns beside it, and the vertical
# edges of those columns overflowed at global route. The placer keeps cells out from
# under the straps; repair and legalisation may still use the sites.
set block [ord::get_db_block]
set strap_keepouts 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set keepout [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $keepout setSoft
      incr strap_keepouts
    }
  }
}
puts "soft placement blockages under $strap_keepouts M7 straps"

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# Chains through the flops in their final places, then every endpoint timed
set by_clock [scan_flops_by_clock [scan_flops {*} $unscanned] {core_clk cfg_clk}]
stitch_chains [dict get $by_clock core_clk] $core_chains bands
stitch_chains [dict get $by_clock cfg_clk] $cfg_chains bands
check_constraints

estimate_parasitics -placement
write_verilog -remove_cells [list $tap_master] $stage_dir/3_place.v
save_stage 3_place
report_stage 3_place

# Legality and supplies, once the stage is saved for a look
check_placement -verbose
check_supplies
