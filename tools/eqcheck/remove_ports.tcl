# Copy a netlist with some outputs of its top module turned into inner wires
# usage: tclsh remove_ports.tcl TOP SOURCE TARGET PORT..

lassign $argv top source target
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the top module's header
if {![regexp -indices "module\\s+\\\\?${top}\\s*\\(" $text opening]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
set first [expr {[lindex $opening 1] + 1}]
set last [expr {[string first ")" $text $first] - 1}]
set names {}
foreach name [split [string range $text $first $last] ,] {
  lappend names [string trim $name]
}

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "remove_ports: $top has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]\n"]

# Declarations become wires, so that whatever drives them stays connected
foreach port $ports {
  set pattern "(^\\s*)output(\\s+\\\[\[^\]\]*\\\])?(\\s+${port}\\s*;)"
  if {![regsub -line $pattern $text {\1wire\2\3} text]} {
    puts stderr "remove_ports: no output declaration of $port"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
