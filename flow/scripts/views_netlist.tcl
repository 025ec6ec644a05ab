source [file join [file dirname [info script]] load.tcl]

read_db $build/final.odb

# scan-inserted netlist, without fill and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $build/views
write_verilog -remove_cells $physical $build/views/$::env(DESIGN_TOP).v
