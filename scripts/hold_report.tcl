# Hold endpoints by launch and capture group, with the clock arrival at each end

source [file join [file dirname [info script]] scan_stitch.tcl]

proc hold_end_kind {pin} {
  if {[get_property $pin is_port]} {
    return output
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  set master [$inst getMaster]
  set name [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return gate_enable
  }
  if {$name eq "SI"} {
    return scan
  }
  return data
}

proc hold_start_kind {pin} {
  if {[get_property $pin is_port]} {
    return input
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  return register
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return NULL
  }
  return [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
}

# Every endpoint under the margin at each corner. A scan hop is split by whether its
# two registers share a clock gate.
proc report_hold_endpoints {path margin_ps corners} {
  set report [open $path w]
  puts $report [format "# hold endpoints under %.0f ps, by launch and capture group" $margin_ps]
  foreach corner $corners {
    set groups [dict create]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set end_kind [hold_end_kind $end]
      set start_kind [hold_start_kind $start]
      if {$end_kind eq "scan" && $start_kind eq "register"} {
        set launch [clock_group [instance_of $start]]
        set capture [clock_group [instance_of $end]]
        set end_kind [expr {$launch eq $capture ? "scan_same_gate" : "scan_other_gate"}]
      }
      set key "$start_kind>$end_kind"
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $groups $key]} {
        dict set groups $key [dict create number 0 worst Inf deficit 0.0 capture_sum 0.0 skew_sum 0.0]
      }
      dict set groups $key number [expr {[dict get $groups $key number] + 1}]
      dict set groups $key worst [expr {min([dict get $groups $key worst], $slack)}]
      dict set groups $key deficit [expr {[dict get $groups $key deficit] + $margin_ps - $slack}]
      dict set groups $key capture_sum [expr {[dict get $groups $key capture_sum] + [$path_end target_clk_delay] * 1e12}]
      dict set groups $key skew_sum [expr {[dict get $groups $key skew_sum] + [$path_end clk_skew] * 1e12}]
      incr count
    }
    puts $report "\n$corner: $count endpoints"
    puts $report [format "%-34s %7s %9s %11s %12s %10s" group endpoints "worst ps" "deficit ps" "capture ps" "skew ps"]
    dict for {key figures} $groups {
      set number [dict get $figures number]
      puts $report [format "%-34s %7d %9.1f %11.0f %12.1f %10.1f" $key $number [dict get $figures worst] \
        [dict get $figures deficit] [expr {[dict get $figures capture_sum] / $number}] \
        [expr {[dict get $figures skew_sum] / $number}]]
    }
  }
  close $report
}
