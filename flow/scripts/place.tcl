source [file join [file dirname [info script]] load.tcl]

read_stage 6_scan
read_sdc $::env(SDC_FUNC)
set_parasitics
set_dont_use_cells
puts "padded masters: [llength [set_padding]]"
set block [ord::get_db_block]

# The scan tie is a net of some 10,000 pins that would pull every flop together
# in global placement, so it goes before and the chains replace it after.
set tie_net [$block findNet scan_tie_lo]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# Synthesis buffers drive up to ten loads each over wires it could not see,
# and run x1 signed off with slew misses on such nets, so placement starts
# without them and repair_design buffers by distance instead.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "synthesis buffers removed: [llength $buffers]"

# feedthrough registers
# Each stage sits in its 12 um column at its bit's pin height and is held there
# through global placement. A row takes bits in four staggered slots.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set column [expr {int($::env(FLOOR_FT_COLUMN_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set guided {}
foreach {pattern x0} [list ft_in* [$core xMin] ft_out* [expr {[$core xMax] - $column}]] {
  foreach {port inst} [port_registers $pattern] {
    regexp {\[(\d+)\]} $port -> bit
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set slot [expr {$column / 4}]
    set x [expr {$x0 + ($bit % 4) * $slot + ($slot - [[$inst getMaster] getWidth]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend guided $inst
  }
}
puts "feedthrough registers guided: [llength $guided]"

# global placement, LVT only until timing repair
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach inst $guided {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] stitch.tcl]

buffer_ports
puts "nets renamed after buffering the ports: [rename_port_named_nets]"

estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
detailed_placement
check_placement -verbose

# timing repair, with SLVT
unset_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns $::env(PLACE_REPAIR_TNS)
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
set report_stage place
source [file join [file dirname [info script]] reports.tcl]
write_stage 7_place
