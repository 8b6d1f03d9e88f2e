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

# Splits the flops into horizontal bands, one a chain, and runs each band in columns,
# down one and up the next, from west to east.
proc order_chains {flops chain_count column_width} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set column_step [expr {round($column_width * $units)}]
  set placed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set keyed {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry inst x y
      set column [expr {$x / $column_step}]
      set along [expr {$column % 2 == 0 ? -$y : $y}]
      lappend keyed [list $inst $column $along]
    }
    # lsort is stable, so the second sort keeps the order along each column
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set chain_order {}
    foreach entry $keyed {
      lappend chain_order [lindex $entry 0]
    }
    lappend chains $chain_order
  }
  return $chains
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
  puts "scan chain $scan_in -> $scan_out: [llength $flops] flops"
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
