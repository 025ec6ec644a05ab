source [file join [file dirname [info script]] load.tcl]

set stage $::env(DUMP_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc box {b} {
  return "\[[um [$b xMin]],[um [$b yMin]],[um [$b xMax]],[um [$b yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return null
  }
  return [quote [[$iterm getNet] getName]]
}

set out [open $build/reports/$stage.json w]
puts $out "\{"
puts $out "\"stage\": [quote $stage],"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
puts $out "\"site_width\": [um [[[lindex [$block getRows] 0] getSite] getWidth]],"

# rows
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $rows ,]\],"

# instances
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set group [$inst getGroup]
  set region null
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set region [quote [[$group getRegion] getName]]
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set pins {}
  foreach pin {D SI SE QN Q A Y CLK GCLK RESETN SETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend pins "[quote $pin]: [net_name $iterm]"
    }
  }
  set supplies {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      set net_type null
      set net_name null
      if {$net ne "NULL"} {
        set net_type [quote [$net getSigType]]
        set net_name [quote [$net getName]]
      }
      lappend supplies "\{\"pin\": [quote [[$iterm getMTerm] getName]], \"type\": [quote $type], \"net\": $net_name, \"net_type\": $net_type\}"
    }
  }
  lappend items "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
\"block\": [expr {[$master isBlock] ? "true" : "false"}], \"inputs\": $inputs,\
\"status\": [quote [$inst getPlacementStatus]], \"orient\": [quote [$inst getOrient]],\
\"box\": [box [$inst getBBox]], \"region\": $region, \"pins\": \{[join $pins ,]\}, \"supplies\": \[[join $supplies ,]\]\}"
}
puts $out "\"instances\": \[\n[join $items ",\n"]\n\],"

# macro masters: where their signal pins lie, in the master's own frame
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set sides {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set b [$mterm getBBox]
      lappend sides [box $b]
    }
    lappend masters "[quote [$master getName]]: \{\"width\": [um [$master getWidth]], \"height\": [um [$master getHeight]], \"signal_pins\": \[[join $sides ,]\]\}"
  }
}
puts $out "\"macro_masters\": \{[join $masters ,]\},"

# ports
set items {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach b [$pin getBoxes] {
      lappend shapes "\{\"layer\": [quote [[$b getTechLayer] getName]], \"box\": [box $b]\}"
    }
  }
  set net [$bterm getNet]
  lappend items "\{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]],\
\"type\": [quote [$bterm getSigType]], \"net\": [expr {$net eq "NULL" ? "null" : [quote [$net getName]]}],\
\"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"ports\": \[\n[join $items ",\n"]\n\],"

# reserved tracks and every shape on a reserved layer or above the signal layers
set items {}
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  lappend items "\{\"layer\": [quote [[$b getTechLayer] getName]], \"box\": [box $b]\}"
}
puts $out "\"obstructions\": \[[join $items ,]\],"

set watched {M6 M7 M8 M9}
set items {}
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {[$b isVia]} {
        set via [$b getTechVia]
        if {$via eq "NULL"} {
          set via [$b getBlockVia]
        }
        lassign [$b getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [[$part getTechLayer] getName]
          if {$layer in $watched} {
            lappend items "\[[quote [$net getName]],[quote $type],[quote $layer],[um [expr {$x + [$part xMin]}]],[um [expr {$y + [$part yMin]}]],[um [expr {$x + [$part xMax]}]],[um [expr {$y + [$part yMax]}]]\]"
          }
        }
      } else {
        set layer [[$b getTechLayer] getName]
        if {$layer in $watched} {
          lappend items "\[[quote [$net getName]],[quote $type],[quote $layer],[um [$b xMin]],[um [$b yMin]],[um [$b xMax]],[um [$b yMax]]\]"
        }
      }
    }
  }
}
puts $out "\"upper_shapes\": \[\n[join $items ",\n"]\n\],"

# macro supply pins and the grid's vias onto them
set items {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set frame [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach b [$mpin getGeometry] {
        lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x1 y1 x2 y2
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        set x0 [$frame xMin]
        set y0 [$frame yMin]
        lappend pin_boxes "\[[quote [[$b getTechLayer] getName]],[um [expr {$x0 + $x1}]],[um [expr {$y0 + $y1}]],[um [expr {$x0 + $x2}]],[um [expr {$y0 + $y2}]]\]"
      }
    }
    lappend items "\{\"inst\": [quote [$inst getName]], \"pin\": [quote [[$iterm getMTerm] getName]], \"boxes\": \[[join $pin_boxes ,]\]\}"
  }
}
puts $out "\"macro_supply_pins\": \[\n[join $items ",\n"]\n\],"

set items {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {![$b isVia]} {
        continue
      }
      set via [$b getTechVia]
      if {$via eq "NULL"} {
        set via [$b getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "M4"} {
        lassign [$b getViaXY] x y
        lappend items "\[[quote $net_name],[um $x],[um $y]\]"
      }
    }
  }
}
puts $out "\"m4_vias\": \[\n[join $items ",\n"]\n\]"
puts $out "\}"
close $out
