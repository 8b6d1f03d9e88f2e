# Top clock tree against the slices' insertion delay, then repair at SS and FF

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_top/setup.tcl
source $::env(SCRIPTS_DIR)/hold_report.tcl

read_top_corners $repair_corners
read_db $stage_dir/3_place.odb
read_constraints $::env(FLOW_SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
run_hook after_load
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# Insertion delay of each slice, from its SS view: the mean of the earliest and latest
# register, at the slew that the tree will give its clock pin
proc view_latency {lib_file slew} {
  set text [read [set channel [open $lib_file]]][close $channel]
  if {![regexp {lu_table_template\(template_3\)\s*.\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text -> index]} {
    error "no slew index for the clock tree paths in $lib_file"
  }
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(template_3\)\s*.\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "no $type in $lib_file"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set point 1} {$point < [llength $slews]} {incr point} {
      set high [lindex $slews $point]
      if {$slew <= $high} {
        set low [lindex $slews $point-1]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $delays $point-1] + $share * ([lindex $delays $point] - [lindex $delays $point-1])}]
        break
      }
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# Each slice's registers against the top's own: arrival at the slice pin plus the view's
# insertion delay, at SS, against the mean arrival at the top's registers
proc slice_offsets {top_mean} {
  set offsets {}
  foreach inst [instances_of twe_slice u_slice_*] {
    set pin [get_pins [$inst getName]/core_clk]
    with_output_to_variable text [list report_arrival -scene SS -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no core_clk arrival at [$inst getName]/core_clk"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set slew [get_property $pin slew_max_rise]
    set latency [view_latency $::env(SLICE_VIEWS)/twe_slice_SS.lib $slew]
    dict set offsets [$inst getName] [list $arrival $slew $latency [expr {$arrival + $latency - $top_mean}]]
  }
  return $offsets
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances each slice against its view's insertion delay but not
# against the top's registers, whose mean came 20 to 31 ps later in one run. A slice
# that leads by more than half the limit gets a buffer on its clock pin.
set ::clock_tree_built 1
set top_mean [mean_clock_arrival core_clk SS]
dict for {name figures} [slice_offsets $top_mean] {
  if {[lindex $figures 3] < -$slice_balance_limit / 2.0} {
    insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell $slice_clock_buffer \
      -buffer_name slice_clock_buffer -net_name slice_clock_net
    puts [format "%s leads the top's registers by %.1f ps: clock pin buffered" $name [expr {-[lindex $figures 3]}]]
  }
}
detailed_placement
estimate_parasitics -placement

# A buffer or inverter at every switching port, kept through the repairs
keep_port_cells $port_buffer $output_port_buffer

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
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

# Slices against the top's registers after repair
set top_mean [mean_clock_arrival core_clk SS]
set report [open $stage_dir/4_cts.slices.rpt w]
puts $report [format "top registers: mean core_clk arrival %.1f ps" $top_mean]
set worst 0.0
dict for {name figures} [slice_offsets $top_mean] {
  lassign $figures arrival slew latency offset
  set worst [expr {max($worst, abs($offset))}]
  puts $report [format "%-10s pin %6.1f ps, slew %5.1f ps, view %6.1f ps, registers %+6.1f ps from the top's" \
    $name $arrival $slew $latency $offset]
}
close $report
if {$worst > $slice_balance_limit} {
  error "slice registers off the top's by up to [format %.1f $worst] ps, over the limit of $slice_balance_limit ps"
}
