# Delivered constraints of one level, mode and corner, with the clock arrivals written in

source $::env(FLOW_DIR)/lib/common.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
read_kit $corner $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The project constraints measure the routed tree only once it is marked as built
set ::clock_tree_built 1

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc format_time {value} {
  format %.3f $value
}

# Worst setup and hold slack of every port, one line each
proc port_slacks {} {
  set lines {}
  foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
    set object [get_ports $port]
    lappend lines "$port [get_property $object slack_max] [get_property $object slack_min]"
  }
  return [join $lines \n]
}

# Delivered file against the project's: the same slack at every port
if {[info exists ::env(CHECK_SLACKS)]} {
  read_constraints $::env(OUT)
  set expected [split [string trimright [read_text $::env(CHECK_SLACKS)] \n] \n]
  set found [split [port_slacks] \n]
  if {[llength $expected] != [llength $found] || [llength $found] < 2} {
    error "[llength $found] ports timed against [llength $expected] under the project constraints"
  }
  set worst 0.0
  set faults {}
  set untimed 0
  foreach want $expected have $found {
    lassign $want port setup hold
    lassign $have other new_setup new_hold
    if {$port ne $other} {
      error "port lists differ at $port and $other"
    }
    foreach old [list $setup $hold] new [list $new_setup $new_hold] {
      # A port without a timed path (unread, or held by case analysis) has no slack under
      # the project constraints, while a plain input delay gives its bare vertex one
      if {[string is double -strict $old] && abs($old) > 1e6} {
        incr untimed
        continue
      }
      if {![string is double -strict $old] || ![string is double -strict $new]} {
        lappend faults "$port: $new against $old"
        continue
      }
      set gap [expr {abs($new - $old)}]
      set worst [expr {max($worst, $gap)}]
      if {$gap > 0.005} {
        lappend faults "$port: $new against $old"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] port slacks differ from the project constraints, first: [lrange $faults 0 4]"
  }
  puts "delivered $level $corner: [llength $found] ports with the project's slacks, largest difference [format_time $worst] ps; $untimed slacks of ports without a timed path left out"
  exit
}

read_constraints $::env(MODE_SDC)
write_text $::env(OUT).slacks "[port_slacks]\n"

# Each clock's arrival at the register that the project constraints count from
set mode_text [read_text $::env(MODE_SDC)]
set sdc_dir [file dirname $::env(MODE_SDC)]
set included {}
foreach line [split $mode_text \n] {
  if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
    dict set included $name [read_text [file join $sdc_dir $name]]
  }
}
set arrivals {}
foreach text [concat [list $mode_text] [dict values $included]] {
  foreach {match variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    lassign [at_mean_arrival $clock] -> name option pin
    if {$option ne "-reference_pin"} {
      error "$clock has no reference register: is the tree in the netlist?"
    }
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set report [sta::redirect_string_end]
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $report -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]: $report"
    }
    dict set arrivals $variable [list $clock [get_full_name $pin] [format_time $early] [format_time $late]]
  }
}
if {![dict size $arrivals]} {
  error "$::env(MODE_SDC) counts no port delay from a clock arrival"
}

# A reference pin adds its late arrival to a max delay and its early arrival to a
# min delay. Input delays take the arrival as it is, output delays its negative.
set sides {
  set_input_delay,max {+ late} set_input_delay,min {+ early}
  set_output_delay,max {- late} set_output_delay,min {- early}
}

proc rewrite {text sdc_dir} {
  global arrivals sides corner
  set lines {}
  set first 1
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      set inner [split [string trimright [read_text [file join $sdc_dir $name]] \n] \n]
      while {[string match #* [lindex $inner 0]] || [lindex $inner 0] eq ""} {
        set inner [lrange $inner 1 end]
      }
      lappend lines [rewrite [join $inner \n] $sdc_dir]
      continue
    }
    if {[regexp {^source \S+$} $line]} {
      lappend lines "# The clock arrivals below were measured on the routed layout at $corner, with its"
      lappend lines "# extracted parasitics, at the register nearest each clock's mean arrival over"
      lappend lines "# its registers. Each max delay adds the late arrival and each min delay the"
      lappend lines "# early one, inputs with a plus and outputs with a minus, so that every budget"
      lappend lines "# still counts from the clock at the port registers."
      dict for {variable figures} $arrivals {
        lassign $figures clock pin early late
        lappend lines "#   $clock at $pin: $early ps early, $late ps late"
      }
      lappend lines "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      lassign [dict get $arrivals $variable] clock pin early late
      lappend lines "set $variable {-clock $clock}" "set ${variable}_early $early" "set ${variable}_late $late"
      continue
    }
    if {[regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $arrivals $variable]} {
      set pattern {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\[expr \{[^\]]*\}\]|\$\w+|[-0-9.]+) (.+)$}
      if {![regexp $pattern $line -> indent command - side value rest]} {
        error "can't carry the clock arrival into: $line"
      }
      lassign [dict get $sides $command,$side] sign which
      if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
        set value $inner
      }
      set line "$indent$command {*}\$$variable -$side \[expr {$value $sign \$${variable}_$which}\] $rest"
    }
    if {[regexp {at_mean_arrival|^\s*(source|read_sdc|include)\s} $line]} {
      error "the delivered file would still need a file outside it: $line"
    }
    lappend lines $line
  }
  return [join $lines \n]
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
set header "# $mode constraints at $corner with the routed clock arrivals, for delivery\n"
append header "# Generated by scripts/delivered_sdc.tcl (make handoff) from [file join $sdc_dir [file tail $::env(MODE_SDC)]] and the final layout; do not edit\n"
write_text $::env(OUT) "$header\n[rewrite $mode_text $sdc_dir]\n"
puts "delivered $level $corner: [dict size $arrivals] clock arrivals written into $::env(OUT)"
