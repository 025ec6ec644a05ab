source [file join [file dirname [info script]] corners.tcl]

# Engineering change on the routed database
# Not yet a stage of the flow: make does not run it. Its one trial, on run
# x1's routed database, stood at 1,427,274 violations in the router's first
# pass and was stopped (runs/x1-signoff.rst); the cause is not traced.
# It reads BUILD_DIR, STA_CORNERS, the ROUTE_, CTS_TRUNK_LAYERS, GRT_ and
# DRT_ settings, and ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS.
# Timing and slew are repaired on extracted wires, and so are the router's
# last violations: every net whose pins a change moved, and every net that a
# violation names, loses its wires and is routed again, while all other
# wires stay. The stage writes 10_eco even with nothing to mend, so that the
# later stages read one database.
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

# extracted parasitics, as the views are extracted, for every corner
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
report_corners $summary "extracted"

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
set out [open $summary a]
puts $out "router's violations before the change: $violations, on [llength $drc_nets] nets"
close $out

# where every instance stands before the change
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [instance_state]
set cells_before [dict size $before]

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
repair_hold $::env(ECO_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# nets of every instance that is new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  dict set changed $name 1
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

set out [open $summary a]
puts $out "instances new, resized or moved: [dict size $changed]; cells [expr {[llength [$block getInsts]] - $cells_before}] more"
puts $out "nets whose wires were taken up: $destroyed of [dict size $reroute]"
close $out

# route the changed nets; the others keep their wires
set drc $build/reports/eco_drc.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $drc -verbose 1
set after [lindex [violation_nets $drc] 0]
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]

read_extracted
report_corners $summary "changed"
set out [open $summary a]
puts $out "router's violations after the change: $after, $antennas antenna violations"
close $out
if {$antennas} {
  error "$antennas antenna violations, and the kit has no diode to repair them"
}
write_stage 10_eco
