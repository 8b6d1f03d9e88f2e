# Scan chains stitched by placed location

proc scan_flops {name_patterns exclude_patterns} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set wanted 0
    foreach pattern $name_patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set wanted 0
      }
    }
    if {$wanted} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that clocks a register through buffers, or the clock port where no
# gate stands between
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Chains that cross from one gated subtree to another only where a group ends. The
# flops are grouped by the clock gate that clocks them, and the groups are taken in
# serpentine order of their centres. With bands, the path runs west to east and back
# from north to south. With stripes, it runs south and back north, stripe by stripe
# from west to east, two stripes a chain, so that every chain starts and ends by the
# north edge. Each group is taken in 4 um rows of its own across the direction of the path.
proc order_chains_by_gate {flops chain_count layout} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_step [expr {round(4.0 * $units)}]
  set core [$block getCoreArea]
  set lane_count [expr {2 * $chain_count}]
  set lane_width [expr {max(1, ([$core yMax] - [$core yMin]) / $lane_count)}]

  # Groups by clock gate. The flops that no gate clocks are spread over the die, so
  # they are grouped by 16 um tile as well.
  set tile [expr {round(16.0 * $units)}]
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  set groups [dict create]
  foreach inst $flops {
    set gate [clock_group $inst]
    if {$gate in $ports} {
      lassign [flop_centre $inst] x y
      set gate [list $gate [expr {$x / $tile}] [expr {$y / $tile}]]
    }
    dict lappend groups $gate $inst
  }

  # Centre of each group
  set centres {}
  dict for {gate members} $groups {
    set x_sum 0
    set y_sum 0
    foreach inst $members {
      lassign [flop_centre $inst] x y
      incr x_sum $x
      incr y_sum $y
    }
    lappend centres [list $gate [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}] [llength $members]]
  }

  # Lane of each group. Stripes hold equal numbers of flops, so that each chain of two
  # stripes turns back north where the next one starts.
  set lanes [dict create]
  if {$layout eq "stripes"} {
    set per_lane [expr {double([llength $flops]) / $lane_count}]
    set before 0
    foreach entry [lsort -integer -index 1 $centres] {
      lassign $entry gate x y count
      dict set lanes $gate [expr {min($lane_count - 1, int(($before + $count / 2.0) / $per_lane))}]
      incr before $count
    }
  } else {
    foreach entry $centres {
      lassign $entry gate x y count
      dict set lanes $gate [expr {([$core yMax] - $y) / $lane_width}]
    }
  }

  # Position along the path: lane, then the distance along the lane
  set keyed_groups {}
  foreach entry $centres {
    lassign $entry gate x y
    set lane [dict get $lanes $gate]
    if {$layout eq "stripes"} {
      set along [expr {$lane % 2 == 0 ? -$y : $y}]
    } else {
      set along [expr {$lane % 2 == 0 ? $x : -$x}]
    }
    lappend keyed_groups [list $gate $lane $along]
  }
  set keyed_groups [lsort -integer -index 2 $keyed_groups]
  set keyed_groups [lsort -integer -index 1 $keyed_groups]

  set sequence {}
  foreach entry $keyed_groups {
    lassign $entry gate lane
    set keyed {}
    foreach inst [dict get $groups $gate] {
      lassign [flop_centre $inst] x y
      if {$layout eq "stripes"} {
        set row [expr {$lane % 2 == 0 ? -$y / $row_step : $y / $row_step}]
        set across [expr {$row % 2 == 0 ? $x : -$x}]
      } else {
        set row [expr {$lane % 2 == 0 ? $x / $row_step : -$x / $row_step}]
        set across [expr {$row % 2 == 0 ? -$y : $y}]
      }
      lappend keyed [list $inst $row $across]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    foreach item $keyed {
      lappend sequence [lindex $item 0]
    }
  }

  # Chains of equal length, as the scan plan asks
  set total [llength $sequence]
  set cuts {}
  for {set chain 0} {$chain <= $chain_count} {incr chain} {
    lappend cuts [expr {$chain * $total / $chain_count}]
  }
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  }
  return $chains
}

# Hops between registers of different clock gates, for the log
proc gate_crossings {flops} {
  set crossings 0
  set previous ""
  foreach inst $flops {
    set gate [clock_group $inst]
    if {$previous ne "" && $gate ne $previous} {
      incr crossings
    }
    set previous $gate
  }
  return $crossings
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan output port leaves its tie net, and a tie cell that then drives nothing goes
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          set cell [$iterm getInst]
          if {[string match TIE* [[$cell getMaster] getName]]} {
            odb::dbInst_destroy $cell
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}

# SDFH has only QN, so every stage inverts the chain
proc stitch_chain {flops scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  drive_port $scan_out $previous
  puts "scan chain $scan_in -> $scan_out: [llength $flops] flops, [gate_crossings $flops] clock gate crossings"
}

# The clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A chain must not end on a synchronizer's first stage, so such a flop moves to the front
proc keep_synchronizers_inside {flops} {
  if {[string match "*first_stage*" [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  return $flops
}

# Chains numbered in chain_numbers, through the flops given, in the order above
proc stitch_chains {flops chain_numbers layout} {
  set ordered [order_chains_by_gate $flops [llength $chain_numbers] $layout]
  foreach chain $chain_numbers chain_flops $ordered {
    stitch_chain [keep_synchronizers_inside $chain_flops] "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# The flops of each clock port, every flop on one of the ports given
proc scan_flops_by_clock {flops ports} {
  set by_clock [dict create]
  foreach port $ports {
    dict set by_clock $port {}
  }
  foreach inst $flops {
    set port [clock_port $inst]
    if {![dict exists $by_clock $port]} {
      error "[$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend by_clock $port $inst
  }
  return $by_clock
}
