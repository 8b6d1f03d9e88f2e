# Clock skew of every register pair across the slice ports, flat, in one mode at one corner

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set limit $::env(SKEW_LIMIT)

# The functional session takes every data port, and the shift session the scan ports,
# whose paths only exist with scan_en held at 1
set clock_ports {^core_clk$}
set scan_ports {^scan_(en|in|out)(\[|$)}
if {$mode ni {func shift}} {
  error "mode $mode: expected func or shift"
}

# The flat design as the flat timing reads it
read_kit $corner $macro_lefs $macro_libs
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier twe_top

set slices {}
foreach module_inst [[ord::get_db_block] getModInsts] {
  set name [$module_inst getName]
  if {[[$module_inst getMaster] getName] in [list $design ${design}_$name]} {
    lappend slices $name
  }
}
if {[llength $slices] == 0} {
  error "no instance of $design in the top netlist"
}

set messages [capture_messages {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  sta::worst_slack -max
}]
set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1122\])[A-Z]+-\d+\].*$} $messages]
if {[llength $warnings]} {
  error "[llength $warnings] warnings reading parasitics, first: [lindex $warnings 0]"
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Insertion delay at a clock pin: midway between its early and late arrival, as the port
# budgets count it
proc insertion_delay {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] 0]
}

# Each launch and capture pair through each port of each slice. A pair captured at a
# clock gate's clock pin is a gate pair: the gate sits upstream of the registers that
# it feeds, so its clock comes early, and it is judged like any other pair.
set pairs_file [open $stage_dir/port_skew_${mode}_$corner.pairs w]
puts $pairs_file [format "%-10s %-28s %-6s %9s %9s %8s  %s -> %s" slice port kind launch capture skew launch capture]
set report [open $stage_dir/port_skew_${mode}_$corner.rpt w]
puts $report "port register skew, $mode mode, $corner, limit $limit ps, skew = capture - launch insertion delay"
puts $report [format "%-10s %-6s %6s %19s %19s %17s %5s  %s" slice kind pairs "launch (ps)" "capture (ps)" "skew (ps)" over "largest pair"]
set failures {}
set untimed {}
set unread {}
set held {}
set from_ports {}
set to_ports {}
set worst 0.0
set worst_pair ""
set over_limit 0
set judged 0
foreach slice $slices {
  set rows {}
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if {[regexp $clock_ports $port] || ($mode eq "func") == [regexp $scan_ports $port]} {
      continue
    }
    if {$direction eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]]] == 0} {
      lappend unread $slice/$port
      continue
    }
    set found 0
    set path_ends [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint]
    if {[llength $path_ends] >= 1000} {
      error "$slice/$port: more paths than the search keeps"
    }
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      set launch [register_clock_pin $start]
      set capture [get_property $path_end endpoint_clock_pin]
      # A top port that reaches the slice through buffers has no register on its side,
      # so there is no pair to judge. Such ports are listed in the report.
      set end [get_property $path_end endpoint]
      if {$launch eq "" && [get_ports -quiet [get_full_name $start]] ne ""} {
        dict set from_ports $slice/$port [get_full_name $start]
        incr found
        continue
      }
      if {$capture eq "" && [get_ports -quiet [get_full_name $end]] ne ""} {
        dict set to_ports $slice/$port [get_full_name $end]
        incr found
        continue
      }
      if {$launch eq "" || $capture eq ""} {
        lappend failures "$slice/$port: [get_full_name $start] -> [get_full_name $end] is not register to register"
        continue
      }
      set key [list [get_full_name $launch] [get_full_name $capture]]
      incr found
      set kind [expr {[get_property [get_cells -of_objects $capture] is_clock_gate] ? "gate" : $direction}]
      if {[dict exists $rows $kind $key]} {
        continue
      }
      set launch_delay [insertion_delay $launch]
      set capture_delay [insertion_delay $capture]
      set skew [expr {$capture_delay - $launch_delay}]
      dict set rows $kind $key [list $launch_delay $capture_delay $skew]
      puts $pairs_file [format "%-10s %-28s %-6s %9.1f %9.1f %+8.1f  %s -> %s" $slice $port $kind \
        $launch_delay $capture_delay $skew {*}$key]
    }
    if {!$found} {
      set leaf [lindex [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] 0]
      if {$leaf ne "" && [sta::pin_sim_logic_value $leaf] in {0 1}} {
        lappend held $slice/$port
      } else {
        lappend untimed $slice/$port
      }
    }
  }

  foreach kind {input output gate} {
    if {![dict exists $rows $kind]} {
      if {$mode eq "func" && $kind ne "gate"} {
        lappend failures "$slice: no $kind port pairs"
      }
      continue
    }
    set launches {}
    set captures {}
    set skews {}
    set largest {}
    set over 0
    dict for {key values} [dict get $rows $kind] {
      lassign $values launch_delay capture_delay skew
      lappend launches $launch_delay
      lappend captures $capture_delay
      lappend skews $skew
      incr judged
      if {abs($skew) > $limit} {
        incr over
      }
      if {$largest eq "" || abs($skew) > abs([lindex $largest 0])} {
        set largest [list $skew {*}$key]
      }
    }
    incr over_limit $over
    if {abs([lindex $largest 0]) > $worst} {
      set worst [expr {abs([lindex $largest 0])}]
      set worst_pair "$slice $kind [join [lrange $largest 1 2] { -> }]"
    }
    set line [format "%-10s %-6s %6d %8.1f to %8.1f %8.1f to %8.1f %+7.1f to %+7.1f %5d  %s -> %s" $slice \
      $kind [llength $skews] \
      [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
      [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $over {*}[lrange $largest 1 2]]
    puts $line
    puts $report $line
  }
}
close $pairs_file

set lines [list "[llength $unread] input bits unread inside the slice ([lrange $unread 0 4])"]
if {[llength $held]} {
  lappend lines "[llength $held] port bits held constant in this mode ([lrange $held 0 4])"
}
if {[dict size $from_ports]} {
  set sources [lsort -unique [dict values $from_ports]]
  lappend lines "[dict size $from_ports] port bits driven from top ports without a launch register ([join $sources { }])"
}
if {[dict size $to_ports]} {
  set sinks [lsort -unique [dict values $to_ports]]
  lappend lines "[dict size $to_ports] port bits that reach top ports without a capture register ([lrange $sinks 0 4])"
}
foreach line $lines {
  puts $line
  puts $report $line
}
if {$judged == 0} {
  lappend failures "no register pair found"
}
if {[llength $untimed]} {
  lappend failures "[llength $untimed] ports with no timed path ([lrange $untimed 0 4])"
}
if {$over_limit} {
  lappend failures [format "%d of %d pairs over %s ps, up to %.1f ps (%s)" $over_limit $judged $limit $worst $worst_pair]
}
set verdict [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
puts $report [format "largest skew %.1f ps over %d pairs\nport skew $mode $corner: %s" $worst $judged $verdict]
close $report
puts [format "port skew $mode $corner: largest %.1f ps of %d pairs against %s ps, %s" $worst $judged $limit $verdict]
if {[llength $failures]} {
  exit 1
}
