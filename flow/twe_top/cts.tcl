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
# slice pin plus the slice's mean insertion delay, at SS, against their mean arrival.
# The view's clock tree paths run from the slice's earliest clock pin, an SRAM, to its
# latest register, so their midpoint lies below the registers' mean. The view's clock
# file gives the difference.
set ::slice_clock_offset [clock_view_offset $::env(SLICE_VIEWS)/twe_slice_SS.clock]
proc slice_offsets {{names {}}} {
  set offsets {}
  foreach inst [instances_of twe_slice u_slice_*] {
    set name [$inst getName]
    if {[llength $names] && $name ni $names} {
      continue
    }
    set pin [get_pins $name/core_clk]
    set arrival [clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set latency [expr {[view_insertion $::env(SLICE_VIEWS)/twe_slice_SS.lib $slew] + $::slice_clock_offset}]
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

# The tree builder balances each slice by the late end of its view's clock tree paths,
# so a slice leads the top's registers at its ports. Each slice that leads them by
# more than the target gets the buffer on its clock pin that brings it closest to the
# target, at a clock slew within the limit, or none if none is closer.
set ::clock_tree_built 1
proc slice_offset {name} {
  return [lindex [dict get [slice_offsets $name] $name] end]
}
set index 0
dict for {name figures} [slice_offsets] {
  set offset [lindex $figures end]
  if {$offset >= $slice_balance_target} {
    puts [format "%s %+.1f ps from the top's port registers: clock pin left as built" $name $offset]
    continue
  }
  set pin [get_pins $name/core_clk]
  set iterm [[$block findInst $name] findITerm core_clk]
  set tree_net [$iterm getNet]
  incr index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $slice_clock_buffers 0]] slice_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block slice_clock_net_$index]
  $buffer_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]
  $buffer setPlacementStatus PLACED
  set best_offset $offset
  set best_master ""
  foreach master_name $slice_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set trial [slice_offset $name]
    set slew [get_property $pin slew_max_rise]
    puts [format "%s with %s: %+.1f ps, clock slew %.1f ps" $name $master_name $trial $slew]
    if {$slew <= $slice_clock_slew_limit && abs($trial - $slice_balance_target) < abs($best_offset - $slice_balance_target)} {
      set best_offset $trial
      set best_master $master_name
    }
  }
  if {$best_master eq ""} {
    $iterm disconnect
    $iterm connect $tree_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    puts [format "%s leads the top's port registers by %.1f ps: no buffer brings it closer" $name [expr {-$offset}]]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    puts [format "%s led the top's port registers by %.1f ps: %s on its clock pin, now %+.1f ps" \
      $name [expr {-$offset}] $best_master $best_offset]
  }
  estimate_parasitics -placement
}

# Finer steps: each slice has a leaf buffer of its own, and its size and threshold
# move the slice by a few picoseconds
dict for {name figures} [slice_offsets] {
  set offset [lindex $figures end]
  set pin [get_pins $name/core_clk]
  set net [[[$block findInst $name] findITerm core_clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match slice_clock_buffer_* [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getITerms]] != 2} {
    puts [format "%s %+.1f ps: its leaf net %s has other loads and keeps its buffer" $name $offset [$net getName]]
    continue
  }
  set leaf [[$net getFirstOutput] getInst]
  set load_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set best_offset $offset
  set best_master [[$leaf getMaster] getName]
  foreach master_name $slice_clock_buffers {
    $leaf swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set trial [slice_offset $name]
    set slew [get_property $pin slew_max_rise]
    foreach load $load_pins {
      set slew [expr {max($slew, [get_property $load slew_max_rise])}]
    }
    if {$slew <= $slice_clock_slew_limit && abs($trial - $slice_balance_target) < abs($best_offset - $slice_balance_target)} {
      set best_offset $trial
      set best_master $master_name
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best_master]
  puts [format "%s from %+.1f ps: leaf %s as %s, now %+.1f ps" $name $offset [$leaf getName] $best_master $best_offset]
  estimate_parasitics -placement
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
