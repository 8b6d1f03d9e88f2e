# Floorplan and scan check of a placed level, against the flow's settings and the limits

set kit $::env(PLATFORM_DIR)
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed item detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# A macro's keep-out: its halo, and at the slice a routing channel beyond the halo on the
# pin edge, which the pins of an R0 or MX macro face west
proc keep_out {macro margin} {
  lassign [grow [box_um [$macro getBBox]] $margin] x0 y0 x1 y1
  if {[info exists ::pin_channel]} {
    if {[$macro getOrient] in {R0 MX}} {
      set x0 [expr {$x0 - $::pin_channel}]
    } else {
      set x1 [expr {$x1 + $::pin_channel}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Limits of the level, from the sign-off configuration
proc limit_value {key} {
  set path signoff/$::level.limits.toml
  if {![file exists $path]} {
    verdict 0 limits "$path is missing"
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    verdict 0 limits "$key is not in $path"
    return ""
  }
  return $value
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Outline: the slice's is a setting, the top's follows from the slices
if {[info exists die_width]} {
  set die_ok [expr {abs($die_x1 - $die_x0 - $die_width) < 0.01 && abs($die_y1 - $die_y0 - $die_height) < 0.01}]
  verdict $die_ok outline [format "%.3f x %.3f um, setting %.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_width $die_height]
}
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances unplaced"

# Utilization: cells and taps over the core outside the macros
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [overlap_area [box_um [$inst getBBox]] $core]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization <= $utilization_max}] utilization \
  [format "%.1f%% (%.0f um2 of cells and taps over %.0f um2 outside macros), limit %.0f%%" \
     [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}] [expr {100 * $utilization_max}]]

# Keep-outs: no cell inside a macro's halo or pin channel
set intruders {}
foreach macro $macros {
  set keep_out [keep_out $macro [expr {$macro_halo - 0.001}]]
  foreach inst $cells {
    if {[overlap_area [box_um [$inst getBBox]] $keep_out] > 0} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells in a macro's halo or pin channel [lrange $intruders 0 2]"

# Routing layers: the flow's settings and every pin against the limits
set top_layer [limit_value top_layer]
set supply_layer [limit_value top_supply_layer]
set signal_top [lindex [split $routing_layers -] end]
verdict [expr {$signal_top eq $top_layer}] routing-layers "flow routes up to $signal_top, limit $top_layer"
verdict [expr {$supply_pin_layer eq $supply_layer}] supply-layer "supply pins on $supply_pin_layer, limit $supply_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[[$bterm getNet] isSpecial] ? $supply_layer : $top_layer}]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin-layers "[llength $high_pins] pins above their limit [lrange $high_pins 0 2]"

# Pin sides and order along each edge
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set die [box_um [[ord::get_db_block] getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {abs($y1 - $dy1) < 0.05} { return [list top [lindex $centre 0]] }
  if {abs($y0 - $dy0) < 0.05} { return [list bottom [lindex $centre 0]] }
  if {abs($x0 - $dx0) < 0.05} { return [list left [lindex $centre 1]] }
  if {abs($x1 - $dx1) < 0.05} { return [list right [lindex $centre 1]] }
  return [list inside 0]
}

# A group is one prefix or a block of them, named by its prefixes joined with +
proc group_of {name groups} {
  foreach group $groups {
    foreach prefix $group {
      if {[string match "$prefix*" $name]} {
        return [join $group +]
      }
    }
  }
  return ""
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# Each pin group must stand on its edge in one unbroken run. Loose groups need only
# stand on the edge.
proc check_pin_groups {edge groups {loose {}}} {
  set along {}
  set loose_count 0
  set misplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set group [group_of [$bterm getName] $groups]
    set loose_group [group_of [$bterm getName] $loose]
    if {$group eq "" && $loose_group eq ""} {
      continue
    }
    lassign [pin_side $bterm] side position
    if {$side ne $edge} {
      lappend misplaced "[$bterm getName] on $side"
    }
    if {$group ne ""} {
      lappend along [list $position $group]
    } else {
      incr loose_count
    }
  }
  set loose_note [expr {[llength $loose] ? " and $loose_count of [join $loose {, }]" : ""}]
  verdict [expr {[llength $misplaced] == 0}] "pins-$edge" \
    "[llength $along] pins of [join [lmap group $groups {join $group +}] {, }]$loose_note; [llength $misplaced] elsewhere [lrange $misplaced 0 2]"
  set runs {}
  set previous ""
  foreach entry [lsort -real -index 0 $along] {
    set group [lindex $entry 1]
    if {$group ne $previous} {
      lappend runs $group
      set previous $group
    }
  }
  set broken {}
  foreach group [lsort -unique $runs] {
    if {[llength [lsearch -all -exact $runs $group]] > 1} {
      lappend broken $group
    }
  }
  verdict [expr {[llength $broken] == 0}] "pin-order-$edge" "groups in order [join $runs { }]"
}

# Scan chains, traced back from each scan output through buffers, inverters and slices
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Buffers and inverters of the kit, the clock ones included, by master name
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[llength [single_input $inst]] != 1} {
    return ""
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  if {[regexp {^(BUF|HB\d|CKBUF)} $master]} {
    return buffer
  }
  return ""
}

# Each link from one scan flop's QN (or a scan input) to the next scan input must
# keep its polarity, so repeaters that timing repair added must invert an even
# number of times. The chain as a whole inverts once per flop.
proc trace_chain {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set flops {}
  set passes {}
  set link_inversions 0
  set odd_links {}
  set repeaters 0
  set inverters 0
  set guard 0
  while {[incr guard] < 200000} {
    if {$net eq "NULL"} {
      return [list broken $flops $passes [list $repeaters $inverters] "unconnected net"]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "none"} {
      return [list broken $flops $passes [list $repeaters $inverters] "[$net getName] has no driver"]
    }
    if {$kind eq "port"} {
      if {$link_inversions % 2} {
        lappend odd_links "after $driver"
      }
      set problem ""
      if {[llength $odd_links]} {
        set problem "[llength $odd_links] links invert an odd number of times [lrange $odd_links 0 2]"
      }
      return [list $driver [lreverse $flops] [lreverse $passes] [list $repeaters $inverters] $problem]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set master [[$inst getMaster] getName]
    set repeater [repeater_kind $inst]
    if {$pin eq "QN" && [$inst findITerm SI] ne "NULL"} {
      if {$link_inversions % 2} {
        lappend odd_links "after [$inst getName]"
      }
      set link_inversions 0
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      if {$link_inversions % 2} {
        lappend odd_links "after [$inst getName]"
      }
      set link_inversions 0
      lappend passes [$inst getName]
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } elseif {$repeater ne ""} {
      incr repeaters
      if {$repeater eq "inverter"} {
        incr link_inversions
        incr inverters
      }
      set net [[lindex [single_input $inst] 0] getNet]
    } else {
      return [list broken $flops $passes [list $repeaters $inverters] "stops at [$inst getName]/$pin ($master)"]
    }
  }
  return [list broken $flops $passes [list $repeaters $inverters] "loop"]
}

# The root of a net through buffers and inverters (and clock gates, where asked),
# with the number of inversions on the way
proc net_root {net through_gates} {
  set inversions 0
  set guard 0
  while {$net ne "NULL" && [incr guard] < 100} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inversions]
    }
    if {$kind eq "none"} {
      return [list none $inversions]
    }
    set source [$driver getInst]
    set repeater [repeater_kind $source]
    if {$through_gates && [string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {$repeater ne ""} {
      if {$repeater eq "inverter"} {
        incr inversions
      }
      set net [[lindex [single_input $source] 0] getNet]
    } else {
      return [list [$source getName] $inversions]
    }
  }
  return [list none $inversions]
}

proc clock_root {inst} {
  lassign [net_root [[$inst findITerm CLK] getNet] 1] root inversions
  return [expr {$inversions % 2 ? "$root inverted" : $root}]
}

proc enable_root {inst} {
  lassign [net_root [[$inst findITerm SE] getNet] 0] root inversions
  return [expr {$inversions % 2 ? "$root inverted" : $root}]
}

# chain_plan: scan output, expected scan input, the slices it must pass in order,
# and a group of chains whose lengths must agree within the balance
proc check_chains {chain_plan balance unscanned_patterns} {
  set block [ord::get_db_block]
  set seen [dict create]
  set lengths [dict create]
  foreach {scan_out scan_in slices group} $chain_plan {
    lassign [trace_chain $scan_out] start flops passes repeaters problem
    lassign $repeaters repeaters inverters
    set roots [lsort -unique [lmap inst $flops {clock_root $inst}]]
    set last_name [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    set passed [expr {$start eq $scan_in && $passes eq $slices && [llength $roots] <= 1
                      && $problem eq "" && ![string match "*first_stage*" $last_name]}]
    set detail "$start -> $scan_out: [llength $flops] flops, $repeaters repeaters ($inverters inverting), clock [join $roots {, }]"
    if {[llength $slices]} {
      append detail ", through [join $passes { }]"
    }
    if {$problem ne ""} {
      append detail ", $problem"
    }
    verdict $passed "chain $scan_out" $detail
    foreach inst $flops {
      dict incr seen [$inst getName]
    }
    dict lappend lengths $group [llength $flops]
  }
  set scan_flops 0
  set missing {}
  set wrong_enable {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      lappend missing [$inst getName]
    }
    set root [enable_root $inst]
    if {$root ne "scan_en"} {
      lappend wrong_enable "[$inst getName] from $root"
    }
  }
  set twice [llength [dict filter $seen value {[2-9]*}]]
  verdict [expr {[llength $missing] == 0 && $twice == 0}] chain-coverage \
    "$scan_flops scan flops, [llength $missing] on no chain [lrange $missing 0 2], $twice on two"
  verdict [expr {[llength $wrong_enable] == 0}] scan-enable \
    "[llength $wrong_enable] scan flops not enabled from scan_en [lrange $wrong_enable 0 2]"
  dict for {group counts} $lengths {
    if {[llength $counts] > 1} {
      set longest [tcl::mathfunc::max {*}$counts]
      set shortest [tcl::mathfunc::min {*}$counts]
      verdict [expr {$longest - $shortest <= $balance}] "chain-balance $group" "lengths $shortest to $longest"
    }
  }
  set plain {}
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [group_of_name [$inst getName] $unscanned_patterns] eq ""} {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {[llength $plain] == 0}] scan-swap "[llength $plain] flops without scan [lrange $plain 0 2]"
}

proc group_of_name {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# Which edge of a macro carries its pins: the left one of the LEF, turned by the orientation
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

proc find_macro {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Placed cell area over free area in a box, macros and their keep-outs taken out
proc region_density {name region} {
  set free [overlap_area $region $region]
  foreach macro $::macros {
    set free [expr {$free - [overlap_area [keep_out $macro $::macro_halo] $region]}]
  }
  set used 0.0
  foreach inst $::cells {
    set used [expr {$used + [overlap_area [box_um [$inst getBBox]] $region]}]
  }
  set density [expr {$free > 0 ? $used / $free : 1.0}]
  verdict [expr {$density <= $::region_density_limit}] "density $name" \
    [format "%.1f%% of %.0f um2, limit %.0f%%" [expr {100 * $density}] $free [expr {100 * $::region_density_limit}]]
}

proc check_twe_slice {} {
  global band core_x0 core_y0 core_x1 core_y1 die_width macro_halo

  # SRAM band: orientation, and each pin edge facing a gap with rows
  set band_macros {}
  foreach {bank kind column row orientation} $band {
    set master [expr {$kind eq "body" ? "fakeram_256x128" : "fakeram_256x64"}]
    set found [find_macro $master "*u_bank_${bank}*u_${kind}_ram*u_macro"]
    if {[llength $found] != 1} {
      verdict 0 "macro bank $bank $kind" "[llength $found] instances found"
      continue
    }
    set inst [lindex $found 0]
    lappend band_macros $inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[pin_edge $inst] eq "west"} {
      set face [list [expr {$x0 - 2 * $macro_halo - 1.0}] $y0 $x0 $y1]
    } else {
      set face [list $x1 $y0 [expr {$x1 + 2 * $macro_halo + 1.0}] $y1]
    }
    set blocked [expr {[lindex $face 0] < $core_x0 || [lindex $face 2] > $core_x1}]
    foreach other $::macros {
      if {$other ne $inst && [overlap_area [box_um [$other getBBox]] $face] > 0} {
        set blocked 1
      }
    }
    verdict [expr {[$inst getOrient] eq $orientation && !$blocked}] "macro bank $bank $kind" \
      [format "%s at (%.2f, %.2f), pins %s%s" [$inst getOrient] $x0 $y0 [pin_edge $inst] \
         [expr {$blocked ? ", facing no gap" : ", facing a gap"}]]
  }
  set stack [find_macro fakeregfile_128x64 "*u_scheduler*u_stack*u_macro"]
  if {[llength $stack] == 1} {
    lassign [box_um [[lindex $stack 0] getBBox]] x0 y0 x1 y1
    verdict [expr {[[lindex $stack 0] getOrient] eq $::stack_orientation && $y1 > $core_y1 - 1.0}] "macro key stack" \
      [format "%s at (%.2f, %.2f), top %.2f um below the spine edge of the core" [[lindex $stack 0] getOrient] $x0 $y0 [expr {$core_y1 - $y1}]]
  } else {
    verdict 0 "macro key stack" "[llength $stack] instances found"
  }

  # Ports: all on the spine edge in their blocks, clock and reset in the middle, and each
  # scan port within 5 um of the centre of the stripe where its chain starts or ends
  check_pin_groups top [concat $::west_pin_blocks $::middle_pins $::east_pin_blocks] {scan_in scan_out}
  set stripe [expr {($core_x1 - $core_x0) / (2.0 * $::scan_chains)}]
  set astray {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {0.5 1.5} {
      lassign [pin_side [[ord::get_db_block] findBTerm $port]] side position
      set target [expr {$core_x0 + (2 * $chain + $offset) * $stripe}]
      if {abs($position - $target) > 5.0} {
        lappend astray [format "%s at %.1f, stripe centre %.1f" $port $position $target]
      }
    }
  }
  verdict [expr {[llength $astray] == 0}] scan-pins \
    "[expr {2 * $::scan_chains}] scan ports over the stripes of their chains; astray: [join $astray {; }]"
  set uneven {}
  set shares {}
  foreach pin_block [concat $::west_pin_blocks $::east_pin_blocks] {
    set counts [dict create]
    foreach layer $::pin_layers {
      dict set counts $layer 0
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[group_of [$bterm getName] [list $pin_block]] ne ""} {
        dict incr counts [pin_layer $bterm]
      }
    }
    set values [dict values $counts]
    if {[dict size $counts] != [llength $::pin_layers]
        || [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
      lappend uneven [join $pin_block +]
    }
    lappend shares "[join $pin_block +] [join $values /]"
  }
  foreach name $::middle_pins {
    if {[pin_layer [[ord::get_db_block] findBTerm $name]] ne $::clock_pin_layer} {
      lappend uneven $name
    }
  }
  verdict [expr {[llength $uneven] == 0}] pin-layers-spine \
    "[join $::pin_layers /] by turns: [join $shares {, }]; [join $::middle_pins {, }] on $::clock_pin_layer; off: $uneven"
  set far {}
  foreach name $::middle_pins {
    lassign [pin_side [[ord::get_db_block] findBTerm $name]] side position
    if {abs($position - $die_width / 2.0) > 0.05 * $die_width} {
      lappend far $name
    }
  }
  verdict [expr {[llength $far] == 0}] pins-middle "[join $::middle_pins {, }] within 5% of the middle; off: $far"

  # Density in the strip along the spine edge and in each gap of the band
  set band_top 0.0
  set edges {}
  foreach inst $band_macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set band_top [expr {max($band_top, $y1)}]
    lappend edges [list $x0 $x1]
  }
  region_density strip [list $core_x0 [expr {$band_top + $macro_halo}] $core_x1 $core_y1]
  set edges [lsort -unique -real -index 0 $edges]
  set gap 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}] 1]
    set right [lindex $edges $index 0]
    if {$right - $left > 2 * $macro_halo + 1.0} {
      region_density "gap $gap" [list [expr {$left + $macro_halo}] $core_y0 [expr {$right - $macro_halo}] $band_top]
      incr gap
    }
  }
  verdict [expr {$gap == 3}] band-gaps "$gap gaps between the SRAM columns"

  # Four chains, each from its own scan input to its own scan output
  set plan {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend plan "scan_out\[$chain\]" "scan_in\[$chain\]" {} core
  }
  check_chains $plan 1 {}
}

proc check_twe_top {} {
  global core_x0 core_y0 core_x1 core_y1 columns channel spine west_region east_region

  # Slices: column s/2 and row s%2, ports on the spine edge in both rows
  set slice_boxes [dict create]
  for {set slice 0} {$slice < 2 * $columns} {incr slice} {
    set found [find_macro twe_slice "u_slice_$slice"]
    if {[llength $found] != 1} {
      verdict 0 "slice $slice" "[llength $found] instances found"
      continue
    }
    set inst [lindex $found 0]
    set row [expr {$slice % 2}]
    set box [box_um [$inst getBBox]]
    dict set slice_boxes $slice $box
    verdict [expr {[$inst getOrient] eq [lindex $::row_orientations $row]}] "slice $slice" \
      [format "%s at (%.2f, %.2f), column %d row %d" [$inst getOrient] [lindex $box 0] [lindex $box 1] [expr {$slice / 2}] $row]
  }
  if {[dict size $slice_boxes] == 2 * $columns} {
    set west [expr {[lindex [dict get $slice_boxes 0] 0] - $core_x0}]
    set east [expr {$core_x1 - [lindex [dict get $slice_boxes [expr {2 * $columns - 1}]] 2]}]
    set spine_width [expr {[lindex [dict get $slice_boxes 1] 1] - [lindex [dict get $slice_boxes 0] 3]}]
    set widest 0.0
    for {set column 1} {$column < $columns} {incr column} {
      set gap [expr {[lindex [dict get $slice_boxes [expr {2 * $column}]] 0] - [lindex [dict get $slice_boxes [expr {2 * $column - 2}]] 2]}]
      set widest [expr {max($widest, $gap)}]
    }
    verdict [expr {$widest <= $channel + 0.001}] channels [format "widest %.2f um, at most %.1f" $widest $channel]
    verdict [expr {abs($spine_width - $spine) < 0.5}] spine [format "%.2f um, setting %.1f" $spine_width $spine]
    verdict [expr {abs($west - $west_region) < 0.5 && $east >= $east_region}] regions \
      [format "west %.2f um, east %.2f um" $west $east]
    puts [format "     aspect                 %.2f to 1" [expr {($::die_x1 - $::die_x0) / ($::die_y1 - $::die_y0)}]]
  }

  # Ports by edge; clocks, resets and scan stay within the middle channel
  check_pin_groups left $::west_pin_groups
  check_pin_groups right $::east_pin_groups
  check_pin_groups bottom $::south_pin_groups
  check_pin_groups top $::north_pin_groups
  if {[dict size $slice_boxes] == 2 * $columns} {
    set middle [expr {$columns / 2}]
    set channel_left [lindex [dict get $slice_boxes [expr {2 * $middle - 2}]] 2]
    set channel_right [lindex [dict get $slice_boxes [expr {2 * $middle}]] 0]
    set outside {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[group_of [$bterm getName] [concat $::south_pin_groups $::north_pin_groups]] eq ""} {
        continue
      }
      lassign [pin_side $bterm] side position
      if {$position < $channel_left || $position > $channel_right} {
        lappend outside [$bterm getName]
      }
    }
    verdict [expr {[llength $outside] == 0}] pins-channel \
      "[llength $outside] clock, reset or scan pins outside the middle channel [lrange $outside 0 2]"
  }

  # Column chains run through the lower slice, then the upper one; the top's own chains by clock
  set plan {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $column + $chain}]
      lappend plan "scan_out\[$bit\]" "scan_in\[$bit\]" \
        [list u_slice_[expr {2 * $column}] u_slice_[expr {2 * $column + 1}]] slices
    }
  }
  foreach bit $::core_chains {
    lappend plan "scan_out\[$bit\]" "scan_in\[$bit\]" {} core
  }
  foreach bit $::cfg_chains {
    lappend plan "scan_out\[$bit\]" "scan_in\[$bit\]" {} cfg
  }
  check_chains $plan 1 $::unscanned
}

check_$level

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
