# Ordered pin rows along one die edge

# Ports in the order of the given prefixes; inside a prefix, by first appearance and bit
proc ports_by_prefix {prefixes} {
  set block [ord::get_db_block]
  set ordered {}
  foreach prefix $prefixes {
    set bases {}
    set bits [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match "$prefix*" $name] && [lsearch -exact $ordered $name] < 0} {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
          set base $name
          set bit -1
        }
        if {[lsearch -exact $bases $base] < 0} {
          lappend bases $base
        }
        dict lappend bits $base [list $bit $name]
      }
    }
    foreach base $bases {
      foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
        lappend ordered [lindex $entry 1]
      }
    }
  }
  return $ordered
}

# Track positions of a layer along an edge that no supply wire of that layer covers
proc free_pin_tracks {layer_name from to pitch} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set blocked {}
  set keep_clear [expr {[$layer getSpacing] + [$layer getWidth]}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          lappend blocked [list [expr {[$box xMin] - $keep_clear}] [expr {[$box xMax] + $keep_clear}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $keep_clear}] [expr {[$box yMax] + $keep_clear}]]
        }
      }
    }
  }
  set step [expr {round($pitch * $units)}]
  set low [expr {round($from * $units)}]
  set high [expr {round($to * $units)}]
  set free {}
  set last -1000000000
  foreach track $tracks {
    if {$track < $low || $track > $high || $track - $last < $step} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
      set last $track
    }
  }
  return $free
}

# Puts the ports in order on free tracks of one edge: from one end of a span, centred, or spread over it
proc place_pin_row {edge layer_name from to pitch ports {align start}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [free_pin_tracks $layer_name $from $to $pitch]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on $layer_name between $from and $to ([llength $tracks] free tracks)"
  }
  set free [llength $tracks]
  set position 0
  foreach port $ports {
    switch $align {
      start { set index $position }
      end { set index [expr {$free - $count + $position}] }
      centre { set index [expr {($free - $count) / 2 + $position}] }
      spread { set index [expr {$position * $free / $count}] }
    }
    set track [expr {double([lindex $tracks $index]) / $units}]
    switch $edge {
      top { set location [list $track [expr {double([$die yMax]) / $units}]] }
      bottom { set location [list $track [expr {double([$die yMin]) / $units}]] }
      left { set location [list [expr {double([$die xMin]) / $units}] $track] }
      right { set location [list [expr {double([$die xMax]) / $units}] $track] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr position
  }
}

# Pin blocks along one edge, one block per group of prefixes, each block's share of the
# span in proportion to its pins and the blocks a gap apart. Inside a block the pins take
# the layers in turn, each layer's pins spread over the whole block.
proc place_pin_blocks {edge layers from to pitch gap blocks} {
  set block_ports [lmap prefixes $blocks {ports_by_prefix $prefixes}]
  set total 0
  foreach ports $block_ports {
    incr total [llength $ports]
  }
  set room [expr {$to - $from - $gap * ([llength $blocks] - 1)}]
  set start $from
  foreach ports $block_ports {
    set end [expr {$start + $room * [llength $ports] / double($total)}]
    set count [llength $layers]
    for {set index 0} {$index < $count} {incr index} {
      set share {}
      for {set position $index} {$position < [llength $ports]} {incr position $count} {
        lappend share [lindex $ports $position]
      }
      place_pin_row $edge [lindex $layers $index] $start $end $pitch $share spread
    }
    set start [expr {$end + $gap}]
  }
}

# Each scan port stands on a free track of the top edge nearest to where its chain
# meets the edge, clear of the pins already placed, so that no bus pin leaves its block.
# Chain k runs down stripe 2k of the core, one of 2n stripes of about equal width, and
# back up stripe 2k + 1, so it starts and ends by their centres. Scan inputs take the
# first layer and scan outputs the second.
proc place_scan_pins {layers chain_count pitch} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die_top [expr {double([[$block getDieArea] yMax]) / $units}]
  set stripe [expr {double([$core xMax] - [$core xMin]) / $units / (2.0 * $chain_count)}]
  set core_left [expr {double([$core xMin]) / $units}]
  set step [expr {round($pitch * $units)}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] layer_name $layers offset {0.5 1.5} {
      set target [expr {$core_left + (2 * $chain + $offset) * $stripe}]
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set placed {}
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend placed [expr {([$box xMin] + [$box xMax]) / 2}]
            }
          }
        }
      }
      set best ""
      foreach track [free_pin_tracks $layer_name [expr {$target - 5.0}] [expr {$target + 5.0}] 0] {
        set clear 1
        foreach x $placed {
          if {abs($track - $x) < $step} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq "" || abs($track - $target * $units) < abs($best - $target * $units))} {
          set best $track
        }
      }
      if {$best eq ""} {
        error "no free $layer_name track within 5 um of $target for $port"
      }
      place_pin -pin_name $port -layer $layer_name -location [list [expr {double($best) / $units}] $die_top] \
        -force_to_die_boundary
    }
  }
}
