# Delays of a final layout for gate-level simulation: one level (the slice alone, or the
# top flat with every slice as its routed netlist), one corner a session, from the
# extracted parasitics that sign-off timing reads

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/twe_slice/setup.tcl

set corner $::env(CORNER)
set level $::env(LEVEL)
set sdf $::env(SDF)

read_kit $corner $macro_lefs $macro_libs
read_verilog $::env(SLICE_NETLIST)
if {$level eq "twe_top"} {
  read_verilog $::env(TOP_NETLIST)
  link_design -hier twe_top
} elseif {$level eq "twe_slice"} {
  link_design twe_slice
} else {
  error "level $level: expected twe_slice or twe_top"
}

# Each slice instance takes the slice's parasitics, the top its own. Any warning up to
# the first delay calculation stops the run, as in flat timing.
set slices {}
if {$level eq "twe_top"} {
  foreach module_inst [[ord::get_db_block] getModInsts] {
    set name [$module_inst getName]
    if {[[$module_inst getMaster] getName] in [list $design ${design}_$name]} {
      lappend slices $name
    }
  }
  if {[llength $slices] == 0} {
    error "no instance of $design in the top netlist"
  }
}
set messages [capture_messages {
  if {$level eq "twe_top"} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  } else {
    read_spef $::env(SLICE_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  sta::worst_slack -max
}]
set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1122\])[A-Z]+-\d+\].*$} $messages]
if {[llength $warnings]} {
  error "[llength $warnings] warnings reading parasitics and constraints, first: [lindex $warnings 0]"
}

# Arcs that the shift constraints hold constant get their real delays too, so that the
# file does not depend on the case analysis
write_sdf -divider / -digits 4 -compute_unused_arcs $sdf
# The flat top names each slice's cells with the slice's instance path, which the writer
# escapes as one name (u_slice_0\/_33147_). The simulator's hierarchy needs the divider
# itself. No cell or net name of either level holds a slash of its own.
if {$level eq "twe_top"} {
  foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {[string first / $text] >= 0} {
      error "$netlist holds a slash, so the divider cannot be restored in the SDF"
    }
  }
  exec sed -i {s|\\/|/|g} $sdf
}
puts "sdf $level $corner: [file size $sdf] bytes, [llength $slices] slice instances"
