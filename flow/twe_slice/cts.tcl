# Slice clock tree, then repair against the tree at SS and FF

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl
source $::env(SCRIPTS_DIR)/hold_report.tcl

read_corner_views $repair_corners $macro_libs
read_db $stage_dir/3_place.odb
read_constraints $::env(FLOW_SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
run_hook after_load
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins off the tree. Built with the registers, the SRAMs get a macro
# tree of their own that reaches them well before the flops around them, and hold
# repair then pays for the gap.
set sram_roots {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict set sram_roots [$inst getName] [[$iterm getNet] getName]
      dict lappend sram_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Each SRAM gets a clock buffer of its own beside the nearest leaf buffer of the
# register tree that grew from its old net.
# Leaves that reach only clock gates are left out, since the gates are clocked early.
# An SRAM clock pin loads 25 fF, as much as fifty flops, so it can't share a leaf.
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set index 0
dict for {name root} $sram_roots {
  set pins [dict get $sram_pins $name]
  set pending [list [$block findNet $root]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_register 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      } elseif {[[$load getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set reaches_register 1
      }
    }
    if {$reaches_register && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }

  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance Inf
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for $name"
  }

  # Driven from the leaf's own net, the SRAM was clocked about 24 ps after the
  # registers that feed it at FF, and 74 of its inputs missed hold by up to 17 ps
  # before repair. From one level up the tree, none did.
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  incr index
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block [$buffer getName]_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s from %s, beside %s" $name [$buffer getName] [$parent getName] [$best getName]]
}

# Every SRAM clock pin back on a net
foreach iterm [concat {*}[dict values $sram_pins]] {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] left without a clock"
  }
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $stage_dir/4_cts.skew.rpt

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
report_clock_skew >> $stage_dir/4_cts.skew.rpt
