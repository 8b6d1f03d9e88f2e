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

# Clock arrival at a pin at SS, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the top's registers that drive a slice's inputs or capture its
# outputs. Clock gates are left out: they are clocked ahead by design.
proc port_register_clocks {name} {
  set clocks {}
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] eq "$name/core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set cell [get_property $end instance]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || $master eq "twe_slice"} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set clocks [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clocks]
}

# Each slice's registers against the top's registers at its ports: arrival at the
# slice pin plus the view's insertion delay, at SS, against their mean arrival
proc slice_offsets {} {
  set offsets {}
  foreach inst [instances_of twe_slice u_slice_*] {
    set name [$inst getName]
    set pin [get_pins $name/core_clk]
    set arrival [clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set latency [view_latency $::env(SLICE_VIEWS)/twe_slice_SS.lib $slew]
    set sum 0.0
    set registers [port_register_clocks $name]
    foreach clock_pin $registers {
      set sum [expr {$sum + [clock_arrival $clock_pin]}]
    }
    set reference [expr {$sum / max(1, [llength $registers])}]
    dict set offsets $name [list $arrival $slew $latency [llength $registers] $reference \
      [expr {$arrival + $latency - $reference}]]
  }
  return $offsets
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances each slice against its view's insertion delay but not
# against the top's registers at its ports. A slice that leads them by more than half
# the limit gets a buffer on its clock pin.
set ::clock_tree_built 1
dict for {name figures} [slice_offsets] {
  set offset [lindex $figures end]
  if {$offset < -$slice_balance_limit / 2.0} {
    insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell $slice_clock_buffer \
      -buffer_name slice_clock_buffer -net_name slice_clock_net
    puts [format "%s leads the top's port registers by %.1f ps: clock pin buffered" $name [expr {-$offset}]]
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

# Slices against the top's port registers after repair
set report [open $stage_dir/4_cts.slices.rpt w]
puts $report [format "top registers: mean core_clk arrival %.1f ps" [mean_clock_arrival core_clk SS]]
set worst 0.0
dict for {name figures} [slice_offsets] {
  lassign $figures arrival slew latency count reference offset
  set worst [expr {max($worst, abs($offset))}]
  puts $report [format "%-10s pin %6.1f ps, slew %5.1f ps, view %6.1f ps, registers %+6.1f ps from the %d top registers at its ports (%.1f ps)" \
    $name $arrival $slew $latency $offset $count $reference]
}
close $report
if {$worst > $slice_balance_limit} {
  error "slice registers off the top's port registers by up to [format %.1f $worst] ps, over the limit of $slice_balance_limit ps"
}
