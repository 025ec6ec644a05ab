source [file join [file dirname [info script]] load.tcl]

read_stage 7_place
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# One mode a session, since a second SDC would add to the first. Warnings of the
# SDC land in the log between the markers, where the check looks for patterns
# that matched nothing.
set mode $::env(CHECK_MODE)
puts "=== sdc $mode"
read_sdc $::env(SDC_[string toupper $mode])

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift
# mode every register behind a clock gate would read as unclocked. This session
# sets SE to 0 on the gates' own pins, which lets the clock through as in shift
# and only adds the gates' enable checks. OpenSTA warns that each pin then
# differs from its net, which is expected here.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gates 0
  foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $inst]/SE]
    incr gates
  }
  puts "clock gates with SE released: $gates"
}

puts "=== check_setup $mode"
check_setup -verbose
puts "=== end $mode"

# macros
puts "=== macros"
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set b [$inst getBBox]
  puts [format "macro %s %s %s %d %d %d %d" [$inst getName] [$inst getPlacementStatus] [$inst getOrient] \
    [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
puts [format "core %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
puts [format "grid %d" [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]]

# supplies
puts "=== supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "supply [$inst getName] [[$iterm getMTerm] getName] $type none none"
    } else {
      puts "supply [$inst getName] [[$iterm getMTerm] getName] $type [$net getName] [$net getSigType]"
    }
  }
}
foreach net_name {VDD VSS} {
  puts "=== grid $net_name"
  check_power_grid -net $net_name
}
puts "=== done"
