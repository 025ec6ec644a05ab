source [file join [file dirname [info script]] corners.tcl]

set corners $::env(STA_CORNERS)
read_backend_stage 9_route $corners
set_parasitics
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use_cells
set_padding
set block [ord::get_db_block]
set summary $build/reports/eco_summary.txt
file delete $summary

proc note {text} {
  set out [open $::summary a]
  puts $out $text
  close $out
  puts $text
}

# extracted parasitics, at every corner
proc read_extracted {} {
  set spef $::build/10_eco_extracted.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# The port budgets count from the registers' mean clock arrival, so the SDC
# is read with the extracted wires in place, and they are read again after.
set ::clock_tree_built 1
read_extracted
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_extracted

# pins over their slew limit at every corner, as the extracted wires give them
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  if {![dict size $pins] && [regexp {VIOLATED} $text]} {
    error "the slew report could not be read:\n$text"
  }
  return [dict keys $pins]
}

proc report_state {label} {
  report_corners $::summary $label
  note "$label: pins over their slew limit at some corner: [llength [slew_misses]]"
}
report_state extracted

# Each violation in the router's report is a 'violation type' line followed
# by a 'srcs:' line that names nets, instance pins and obstructions.
proc violation_nets {file} {
  set nets {}
  set count 0
  if {![file exists $file]} {
    error "the router's report $file is missing"
  }
  set in [open $file]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[[ord::get_db_block] findNet $source] ne "NULL"} {
          dict set nets $source 1
        }
      }
    }
  }
  close $in
  if {$count && ![dict size $nets]} {
    error "$file names no net for its $count violations"
  }
  return [list $count [dict keys $nets]]
}
lassign [violation_nets $build/reports/route_drc.rpt] violations drc_nets
note "router's violations before the change: $violations, on [llength $drc_nets] nets"

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [instance_state]
set cells_before [dict size $before]

# The global router must see every change, so that it routes the new and
# changed nets at the end.
global_route -start_incremental

# slew
# repair_design estimates each net it visits again, and with no global route
# in the session it falls back to wire load models and sees almost no misses
# on long routed nets. So the drivers of the pins that miss on extracted wires
# are sized up here, one drive strength a round, within their footprint family.
proc barred {name} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stronger {master} {
  if {[barred $master]} {
    return ""
  }
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[LRS]+)$} $master -> stem drive fast tail]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${stem}*${tail}] {
    set name [get_name $cell]
    if {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[LRS]+)$} $name -> other size - -] && $other eq $stem &&
        $size > $drive && ($best eq "" || $size < [lindex $best 0]) && ![barred $name]} {
      set best [list $size $name]
    }
  }
  return [lindex $best 1]
}

for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_misses] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [stronger [get_property $cell ref_name]]
    if {$master ne ""} {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      incr sized
    }
  }
  note "slew round $round: [dict size $drivers] drivers behind misses, $sized sized up"
  if {!$sized} {
    break
  }
}

# setup and hold at every corner, ports included
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
repair_hold $::env(ECO_HOLD_MARGIN_PS)

# Only new and resized cells may move: every other cell is locked while they
# are legalized, so that no untouched net loses a pin under its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement
check_placement -verbose
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# nets of every new, resized or moved instance lose their wires
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    if {![dict exists $changed $name]} {
      incr moved
    }
    dict set changed $name 1
  }
}
if {$moved} {
  error "$moved locked instances moved in legalization"
}
set reroute {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name $drc_nets {
  dict set reroute $name 1
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

# The router routes every net that has a guide, and the database keeps the
# guides of the first global route. With them, its first pass on run x1
# routed all 93,917 nets again over their own wires and stood at 1,427,274
# violations. Only the nets to be routed keep their guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $reroute [$net getName]] && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}

set unguided 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr guided
    } else {
      incr unguided
    }
  }
}
note "instances new or resized: [dict size $changed]; cells [expr {[llength [$block getInsts]] - $cells_before}] more"
note "nets whose wires were taken up: $destroyed of [dict size $reroute]; unrouted nets with guides $guided, without $unguided; guides cleared on $cleared routed nets"
if {$unguided} {
  error "$unguided unrouted nets have no global route"
}

# route the changed nets; every other net keeps its wires
set drc $build/reports/eco_drc.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $drc -verbose 1
set after [lindex [violation_nets $drc] 0]
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]

read_extracted
report_state changed
note "router's violations after the change: $after, $antennas antenna violations"
if {$antennas} {
  error "$antennas antenna violations, and the kit has no diode to repair them"
}
write_stage 10_eco
