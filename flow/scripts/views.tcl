source [file join [file dirname [info script]] corners.tcl]

# one corner a session, because with several loaded a view mixes their delays
set corner $::env(VIEWS_CORNER)
set corners [list $corner]
set top $::env(DESIGN_TOP)
set views $build/views
file mkdir $views
read_backend_stage final $corners
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${top}_$corner.spef

# timing model
# write_timing_model counts an input's driving cell into every arc, so the
# view is written from the SDC without set_driving_cell.
set in [open $::env(SDC_FUNC)]
set text [read $in]
close $in
set sdc $views/${top}_views.sdc
set out [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
# The other corners' sessions end here; a top-level return would stop
# OpenROAD with an error.
if {$corner ne [lindex $::env(STA_CORNERS) 0]} {
  file delete $sdc
  exit
}
write_sdc -no_timestamp $views/$top.sdc
file delete $sdc

# scan-inserted netlist, without fill and taps
write_verilog -remove_cells [list {*}$::env(FINISH_FILL_CELLS) TAPCELL_ASAP7_75t_L] $views/$top.v

# abstract
# Every layer up to M7 is blocked over the whole outline except the reserved
# tracks of M6 and M7, which are left open for the chip's routing. Pins are
# listed in the order the pin script places them: south, north, west and east,
# each from its west or south end.
proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc rect {x1 y1 x2 y2} {
  return "RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box yMin] <= [$die yMin]} {
    lappend edges [list 0 $x $bterm]
  } elseif {[$pin_box yMax] >= [$die yMax]} {
    lappend edges [list 1 $x $bterm]
  } elseif {[$pin_box xMin] <= [$die xMin]} {
    lappend edges [list 2 $y $bterm]
  } else {
    lappend edges [list 3 $y $bterm]
  }
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $edges]]

set lef [open $views/$top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
foreach item $ordered {
  set bterm [lindex $item 2]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach shape [$bpin getBoxes] {
      puts $lef "      LAYER [[$shape getTechLayer] getName] ;"
      puts $lef "        [rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

# supply pins on the M9 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  puts $lef "  PIN $net_name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M9 ;"
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        puts $lef "        [rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $net_name"
}

# obstructions
set tech [[ord::get_db] getTech]
puts $lef "  OBS"
foreach layer_name {M1 M2 M3 M4 M5 M8} {
  puts $lef "    LAYER $layer_name ;"
  puts $lef "      [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}
foreach layer_name $::env(FLOOR_RESERVED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  puts $lef "    LAYER $layer_name ;"
  set from $low
  for {set i 0} {$i < [llength $positions]} {incr i $::env(FLOOR_RESERVED_STRIDE)} {
    set to [expr {[lindex $positions $i] - $clear}]
    if {$to > $from} {
      if {$horizontal} {
        puts $lef "      [rect [$die xMin] $from [$die xMax] $to]"
      } else {
        puts $lef "      [rect $from [$die yMin] $to [$die yMax]]"
      }
    }
    set from [expr {[lindex $positions $i] + $clear}]
  }
  if {$high > $from} {
    if {$horizontal} {
      puts $lef "      [rect [$die xMin] $from [$die xMax] $high]"
    } else {
      puts $lef "      [rect $from [$die yMin] $high [$die yMax]]"
    }
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef "END LIBRARY"
close $lef
