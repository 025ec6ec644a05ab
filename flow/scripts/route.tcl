source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]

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
  # The router's wires are slower than the guides: on run r6 the far loads of
  # two nets of 78 and 27 loads came out at 320.0 and 330.6 ps of slew at FF
  # after extraction, against 227.3 and 250.7 ps on the guides (trial t20,
  # runs/r7-eco.rst), 1.32 to 1.41 times as much. The repair here aims below
  # the limit by GRT_SLEW_MARGIN percent.
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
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
