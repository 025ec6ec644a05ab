source [file join [file dirname [info script]] port_timing.tcl]

# A Liberty view as the top times it: one instance in a wrapper with the
# block's ports, its clocks propagated from the pins, zero port delays, and
# the loads of the block's own timing.
set top $::env(DESIGN_TOP)
set block_timing $::env(VIEWS_PORTS)
read_liberty $::env(VIEWS_LIB)

# wrapper with the netlist's ports
set names {}
set declarations {}
set connections {}
set in [open $::env(VIEWS_NETLIST)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][\w]*)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
}
close $in
set wrapper [file rootname $::env(VIEWS_TOP_PORTS)].v
set out [open $wrapper w]
puts $out "module ${top}_top ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $top block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${top}_top

# clocks, port delays and loads
set in [open $block_timing]
set clocked {}
set loads {}
while {[gets $in line] >= 0} {
  set fields [split [string trim $line]]
  if {[lindex $fields 0] eq "clock"} {
    create_clock -name [lindex $fields 1] -period [lindex $fields 2] [get_ports [lrange $fields 3 end]]
  } elseif {[llength $fields] == 10} {
    lassign $fields port direction edge analysis clock
    dict set clocked $port [list $direction $clock]
    dict set loads $port [lindex $fields 9]
  }
}
close $in
set_propagated_clock [all_clocks]
dict for {port value} $clocked {
  lassign $value direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load [dict get $loads $port] [get_ports $port]
  }
}

write_port_timing $::env(VIEWS_TOP_PORTS) {}
