# Top clock tree against the slices' insertion delay, then repair at SS and FF

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/hold_report.tcl
source $::env(FLOW_DIR)/twe_top/balance.tcl

read_top_corners $repair_corners
read_db $stage_dir/3_place.odb
read_constraints $::env(FLOW_SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
run_hook after_load
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances each slice by the late end of its view's clock tree paths,
# so a slice leads the top's registers at its ports
set ::clock_tree_built 1
balance_slices -placement $slice_balance_target_placed
detailed_placement
estimate_parasitics -placement

# A buffer or inverter at every switching port, kept through the repairs
keep_port_cells $port_buffer $output_port_buffer

# Port budgets now count from the tree's mean arrival, and the ports' hold from 10 ps
# below their minimum delays (setup.tcl)
set ::clock_tree_built 1
read_constraints_for_hold
estimate_parasitics -placement

repair_design
repair_setup
report_hold_endpoints $stage_dir/4_cts.hold.rpt $hold_margin $repair_corners
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_worst_slack -min >> $stage_dir/4_cts.timing.rpt
report_clock_skew > $stage_dir/4_cts.skew.rpt

# Slices against the top's port registers after repair
set report [open $stage_dir/4_cts.slices.rpt w]
puts $report [format "top registers: mean core_clk arrival %.1f ps" [mean_clock_arrival core_clk SS]]
set worst 0.0
dict for {name figures} [slice_offsets] {
  lassign $figures arrival slew latency count reference offset
  set worst [expr {max($worst, abs($offset))}]
  puts $report [format "%-10s pin %6.1f ps, slew %5.1f ps, view %6.1f ps, registers %+6.1f ps from the middle of the %d top registers at its ports (%.1f ps)" \
    $name $arrival $slew $latency $offset $count $reference]
}
close $report
if {$worst > $slice_balance_limit} {
  error "slice registers off the top's port registers by up to [format %.1f $worst] ps, over the limit of $slice_balance_limit ps"
}
