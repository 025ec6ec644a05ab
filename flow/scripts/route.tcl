source [file join [file dirname [info script]] corners.tcl]

set corners $::env(STA_CORNERS)

# The clock trunk, every clock net that drives only buffers, is held to M6 and
# M7 by the router's clock layer range, which it applies to such nets alone.
# The router finds clock nets through the timer, so the SDC comes first.
proc set_layers {} {
  set_parasitics
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# trunk guides below the trunk layers
# The global router leaves a few runs of trunk nets below M6 although the
# clock layer range holds every other one there: delaynet_4_clk, which joins
# three leaves up to 130 um apart, had 230 um of M4 and M5 guides on run r2's
# first global route (trial t9), 170 um on a trial tree with other clusters
# (t13), and its route kept them (231.9 um below M6, 28% of r2's trunk wire
# below M6). M6 and M7 were free there (23% and 4% used, no supply strap,
# only the reserved tracks). Each such run longer than two gcells moves to the
# trunk layer of its direction, and the gcells at its ends get a guide on
# every layer between, so that the guide stays joined to its pins.
proc lift_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [split $::env(CTS_TRUNK_LAYERS) -] low_name high_name
  set lowest [[$tech findLayer $low_name] getRoutingLevel]
  set highest [[$tech findLayer $high_name] getRoutingLevel]
  set by_level {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set by_level [$layer getRoutingLevel] $layer
    }
  }
  set trunk_of {}
  for {set level $lowest} {$level <= $highest} {incr level} {
    set layer [dict get $by_level $level]
    dict set trunk_of [$layer getDirection] $layer
  }
  set grid [lrange [[$block getGCellGrid] getGridX] 0 1]
  set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set nets 0
  set runs 0
  set length 0
  foreach port {clk axil_clk} {
    dict for {net loads} [clock_nets $port] {
      set trunk 1
      foreach iterm $loads {
        if {![clock_tree_cell [$iterm getInst]]} {
          set trunk 0
        }
      }
      if {!$trunk} {
        continue
      }
      set lifted 0
      foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        if {[$layer getRoutingLevel] >= $lowest || max($dx, $dy) <= 2 * $gcell} {
          continue
        }
        set direction [expr {$dx > $dy ? "HORIZONTAL" : "VERTICAL"}]
        set target [dict get $trunk_of $direction]
        odb::dbGuide_create $net $target $target $box 0
        if {$direction eq "HORIZONTAL"} {
          set ends [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $gcell}] [$box yMax]] \
            [list [expr {[$box xMax] - $gcell}] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          set ends [list [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $gcell}]] \
            [list [$box xMin] [expr {[$box yMax] - $gcell}] [$box xMax] [$box yMax]]]
        }
        foreach end $ends {
          for {set level [$layer getRoutingLevel]} {$level <= $highest} {incr level} {
            set via [dict get $by_level [expr {min($level + 1, $highest)}]]
            odb::dbGuide_create $net [dict get $by_level $level] $via [odb::new_Rect {*}$end] 0
          }
        }
        odb::dbGuide_destroy $guide
        incr runs
        set length [expr {$length + max($dx, $dy)}]
        set lifted 1
      }
      incr nets $lifted
    }
  }
  return [list $nets $runs [expr {$length / double([$block getDefUnits])}]]
}

if {$::env(ROUTE_STEP) eq "global"} {
  read_backend_stage 8_cts $corners
  set_layers
  set_dont_use_cells
  set_padding
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  set summary $build/reports/groute_summary.txt
  file delete $summary
  read_built_constraints -placement

  # global route
  # Congestion that remains after the router's iterations stops the stage.
  # The reserved M6 and M7 tracks are obstructions from the floorplan, so the
  # router sees them as full.
  set congestion $build/reports/groute_congestion.rpt
  set failed [catch {
    tee -file $build/reports/groute_log.txt [list global_route \
      -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $congestion -verbose]
  } message]
  set in [open $build/reports/groute_log.txt]
  set usage [regexp -all -inline -line {^Total.*$} [read $in]]
  close $in
  set out [open $summary a]
  puts $out "global route usage and overflow: [lindex $usage end]"
  puts $out [expr {$failed ? "global route failed: $message" : "global route: no overflow"}]
  close $out
  if {$failed} {
    error "global route left overflow: $message"
  }

  # Legalization after each repair moved clock buffers on run x1, and the
  # incremental route that follows put their trunk nets on M4 and M5, outside
  # the clock layer range. So the clock tree's cells stay where they are.
  set clock_cells {}
  foreach port {clk axil_clk} {
    dict for {net loads} [clock_nets $port] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[clock_tree_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
          dict set clock_cells [$inst getName] 1
        }
      }
    }
  }
  foreach name [dict keys $clock_cells] {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  puts "clock tree cells held in place: [dict size $clock_cells]"

  # repair with routed parasitics
  estimate_parasitics -global_routing
  report_corners $summary "routed"
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100
  repair_hold $::env(GRT_HOLD_MARGIN_PS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose
  estimate_parasitics -global_routing
  report_corners $summary "repaired"

  foreach name [dict keys $clock_cells] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  lassign [lift_trunk_guides] nets runs length
  set out [open $summary a]
  puts $out [format "trunk guides below %s lifted: %d runs on %d nets, %.1f um" \
    [lindex [split $::env(CTS_TRUNK_LAYERS) -] 0] $runs $nets $length]
  close $out

  set out [open $summary a]
  puts $out "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
  close $out
  set report_stage groute
  source [file join [file dirname [info script]] reports.tcl]
  write_stage 9_groute
} else {
  read_db $build/9_groute.odb
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
  set summary $build/reports/route_summary.txt
  file delete $summary

  # detailed route
  set drc $build/reports/route_drc.rpt
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $drc -verbose 1
  set violations 0
  if {[file exists $drc]} {
    set in [open $drc]
    set violations [llength [regexp -all -inline -line {^violation type} [read $in]]]
    close $in
  }

  # antennas
  # The kit's technology LEF has no antenna rules and the library no diode,
  # so a violation here has no repair and stops the stage.
  set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
  set out [open $summary a]
  puts $out "detailed route: $violations violations, $antennas antenna violations"
  close $out
  if {$antennas} {
    error "$antennas antenna violations, and the kit has no diode to repair them"
  }
  write_stage 9_route
}
