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

# extracted parasitics of the routed database, at every corner
# Extraction in this session would drop the router's patches, and the router
# would then find some 1.4 million violations on untouched wires (run x1's ECO
# trials), so the parasitics come from eco_extract.tcl.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/9_route.spef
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

# A driver that cannot be sized up, a flop for one, gets a buffer amid its
# loads.
set buffered {}
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach name [slew_misses] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
  set sized 0
  set inserted 0
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set cell [get_cells -of_objects $driver]
    set master [stronger [get_property $cell ref_name]]
    if {$master ne ""} {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      incr sized
      continue
    }
    if {[dict exists $buffered $name]} {
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDefUnits]
    insert_buffer -net [get_full_name $net] -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -location [list [expr {$sum_x / [llength $loads] / double($dbu)}] [expr {$sum_y / [llength $loads] / double($dbu)}]] \
      -buffer_name eco_slew_${round}_[dict size $buffered]
    dict set buffered $name 1
    incr inserted
  }
  note "slew round $round: [dict size $drivers] drivers behind misses, $sized sized up, $inserted buffered"
  if {!$sized && !$inserted} {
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

# The repairs run without a global route in the session, which resizer
# cannot rebuild from the database (RSZ-0074). The global router starts
# tracking here, and each changed instance is placed again where it stands,
# so that the router takes its nets as changed.
global_route -start_incremental
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  $inst setLocation {*}[$inst getLocation]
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

# A pin beside the changes can lose its access point, and the router then
# stops with DRT-1231 on a net that was not touched. Routing again the other
# nets of every instance on a touched net (1,798 more nets on run e1) did not
# prevent it, so eco_route.sh routes again, with the wires of the nets that
# the router names taken up too.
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
# Nets that the resizer made before the global router started tracking get
# no route from it, so each gets a guide over its pins on M1 to M4.
set boxed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  guide_over_pins $net
  incr boxed
}
if {$boxed != $unguided} {
  error "[expr {$unguided - $boxed}] unrouted nets have no guide"
}
note "nets given a guide over their pins: $boxed"

# The router runs in a session of its own (eco_route.tcl): with the extracted
# parasitics of three corners held here, it passed 41 GB on run x1.
write_stage 10_eco_place
