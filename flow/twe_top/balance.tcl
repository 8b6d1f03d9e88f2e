# Slice clock balance against the top's registers at the slice ports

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
# slice pin plus the slice's mean insertion delay, at SS, against the middle of the
# range of their arrivals. The pairs across the ports are judged by their largest
# skew, which the earliest and the latest of the top's registers set, so the middle of
# the range serves where a few early registers pull the mean away from it.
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
    set arrivals {}
    set registers [port_register_clocks $name]
    foreach clock_pin $registers {
      lappend arrivals [clock_arrival $clock_pin]
    }
    if {[llength $arrivals] == 0} {
      error "$name: no top registers at its ports"
    }
    set reference [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    dict set offsets $name [list $arrival $slew $latency [llength $registers] $reference \
      [expr {$arrival + $latency - $reference}]]
  }
  return $offsets
}

proc slice_offset {name} {
  return [lindex [dict get [slice_offsets $name] $name] end]
}

# Trial of each master on one instance, keeping the one that brings the slice nearest
# the target at a clock slew within the limit. The slews are read at the slice's clock
# pin and at the instance's loads.
proc try_masters {inst name offset parasitics target} {
  set pin [get_pins $name/core_clk]
  set load_pins [list $pin]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set best_offset $offset
  set best_master [[$inst getMaster] getName]
  foreach master_name $::slice_clock_buffers {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics $parasitics
    set trial [slice_offset $name]
    set slew 0.0
    foreach load $load_pins {
      set slew [expr {max($slew, [get_property $load slew_max_rise])}]
    }
    if {$slew <= $::slice_clock_slew_limit && \
        abs($trial - $target) < abs($best_offset - $target)} {
      set best_offset $trial
      set best_master $master_name
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics $parasitics
  return [list $best_master $best_offset]
}

# Each slice gets a buffer on its clock pin, of the size that brings it nearest the
# target, so that the routed slice has two buffers of its own to set by threshold. Then
# the slice's own leaf buffer takes the size that brings it nearest. A buffer placed
# earlier is sized again.
proc balance_slices {parasitics target} {
  set block [ord::get_db_block]
  dict for {name figures} [slice_offsets] {
    set offset [lindex $figures end]
    set iterm [[$block findInst $name] findITerm core_clk]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match slice_clock_buffer_* [$driver getName]]} {
      lassign [try_masters $driver $name $offset $parasitics $target] master now
      puts [format "%s from %+.1f ps: %s as %s, now %+.1f ps" $name $offset [$driver getName] $master $now]
      continue
    }
    set tree_net [$iterm getNet]
    set index [string range $name [string length u_slice_] end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::slice_clock_buffers 0]] \
      slice_clock_buffer_$index]
    set buffer_net [odb::dbNet_create $block slice_clock_net_$index]
    $buffer_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]
    $buffer setPlacementStatus PLACED
    lassign [try_masters $buffer $name Inf $parasitics $target] master now
    puts [format "%s from %+.1f ps: %s on its clock pin, now %+.1f ps" $name $offset $master $now]
  }

  dict for {name figures} [slice_offsets] {
    set offset [lindex $figures end]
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
    lassign [try_masters $leaf $name $offset $parasitics $target] master now
    puts [format "%s from %+.1f ps: leaf %s as %s, now %+.1f ps" $name $offset [$leaf getName] $master $now]
  }
}

# Each slice's clock pin buffer and leaf buffer take the thresholds of their size that
# bring the slice nearest the target. The three thresholds share one layout.
proc balance_slice_thresholds {target} {
  set block [ord::get_db_block]
  dict for {name figures} [slice_offsets] {
    set offset [lindex $figures end]
    set net [[[$block findInst $name] findITerm core_clk] getNet]
    set buffers {}
    while {[llength [$net getITerms]] == 2} {
      set driver [[$net getFirstOutput] getInst]
      lappend buffers $driver
      if {![string match slice_clock_buffer_* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set choices {{}}
    foreach buffer $buffers {
      regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] {} size
      set next {}
      foreach choice $choices {
        foreach vt {SL L R} {
          lappend next [concat $choice [list ${size}_ASAP7_75t_$vt]]
        }
      }
      set choices $next
    }
    set best [lmap buffer $buffers {[$buffer getMaster] getName}]
    set best_offset $offset
    foreach choice $choices {
      foreach buffer $buffers master_name $choice {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
      }
      set trial [slice_offset $name]
      set slew [get_property [get_pins $name/core_clk] slew_max_rise]
      if {$slew <= $::slice_clock_slew_limit && abs($trial - $target) < abs($best_offset - $target)} {
        set best $choice
        set best_offset $trial
      }
    }
    foreach buffer $buffers master_name $best {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
    }
    puts [format "%s on extracted wires from %+.1f ps: %s, now %+.1f ps" $name $offset $best $best_offset]
  }
}

# The clock tree buffer that drives a register's clock pin, or "" where a clock gate or
# anything else drives it
proc clock_leaf {clock_pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $clock_pin_name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [$driver getName]
}

# Earliest and latest arrival at SS of the top's registers at each named slice's ports
proc port_register_ranges {registers names} {
  set ranges {}
  foreach name $names {
    set arrivals [lmap pin_name [dict get $registers $name] {clock_arrival [get_pins $pin_name]}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set earliest [lindex [dict get $registers $name] [lsearch -exact $arrivals $first]]
    dict set ranges $name [list $first [tcl::mathfunc::max {*}$arrivals] $earliest]
  }
  return $ranges
}

# A pair across a slice port is clocked apart by the top register's offset from the
# slice's mean arrival less the slice register's, so the top's registers at a slice's
# ports should span as little as they can. The tree builder left those of slices 4 to 7
# spread over 25 ps (run rt-19), the earliest on a few leaves near the mid-die stations,
# and three pairs there over the port skew limit. A leaf buffer that clocks the earliest
# of a slice's port registers takes the next slower threshold (SL, L, R) where that
# narrows the widest range it serves and widens none. Only thresholds change, so no wire
# moves; the slices are balanced on the narrowed ranges after this.
proc narrow_port_register_ranges {} {
  set block [ord::get_db_block]
  set names [lsort [lmap inst [instances_of twe_slice u_slice_*] {$inst getName}]]
  set registers {}
  set leaf_slices {}
  set leaf_of {}
  foreach name $names {
    set pins [lsort [lmap pin [port_register_clocks $name] {get_full_name $pin}]]
    dict set registers $name $pins
    foreach pin_name $pins {
      set leaf [clock_leaf $pin_name]
      if {$leaf eq ""} {
        continue
      }
      dict set leaf_of $pin_name $leaf
      if {![dict exists $leaf_slices $leaf] || $name ni [dict get $leaf_slices $leaf]} {
        dict lappend leaf_slices $leaf $name
      }
    }
  }
  set slower {SL L L R}
  set ranges [port_register_ranges $registers $names]
  set swaps 0
  while {1} {
    set candidates {}
    foreach name $names {
      set earliest [lindex [dict get $ranges $name] 2]
      if {[dict exists $leaf_of $earliest]} {
        set leaf [dict get $leaf_of $earliest]
        if {$leaf ni $candidates} {
          lappend candidates $leaf
        }
      }
    }
    set changed 0
    foreach leaf $candidates {
      set inst [$block findInst $leaf]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base vt] || ![dict exists $slower $vt]} {
        continue
      }
      set served [dict get $leaf_slices $leaf]
      set before [port_register_ranges $registers $served]
      $inst swapMaster [[ord::get_db] findMaster $base[dict get $slower $vt]]
      set after [port_register_ranges $registers $served]
      set widest_before 0.0
      set widest_after 0.0
      set widened 0
      foreach name $served {
        set width_before [expr {[lindex [dict get $before $name] 1] - [lindex [dict get $before $name] 0]}]
        set width_after [expr {[lindex [dict get $after $name] 1] - [lindex [dict get $after $name] 0]}]
        set widest_before [expr {max($widest_before, $width_before)}]
        set widest_after [expr {max($widest_after, $width_after)}]
        if {$width_after > $width_before + 0.05} {
          set widened 1
        }
      }
      if {$widened || $widest_after > $widest_before - 0.05} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      puts [format "port registers of %s: leaf %s from %s to %s, widest range %.1f to %.1f ps" \
        [join $served ,] $leaf $master $base[dict get $slower $vt] $widest_before $widest_after]
      set ranges [dict merge $ranges $after]
      incr swaps
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  foreach name $names {
    lassign [dict get $ranges $name] first last
    puts [format "%s: the top's registers at its ports span %.1f to %.1f ps (%.1f ps) at SS" \
      $name $first $last [expr {$last - $first}]]
  }
  return $swaps
}
