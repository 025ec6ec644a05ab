source [file join [file dirname [info script]] corners.tcl]

read_db $build/10_eco_place.odb
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set block [ord::get_db_block]
set summary $build/reports/eco_summary.txt

# route the changed nets; every other net keeps its wires
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
set drc $build/reports/eco_drc.rpt
file delete $drc
if {$guided} {
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $drc -verbose 1
}
set violations 0
if {[file exists $drc]} {
  set in [open $drc]
  set violations [llength [regexp -all -inline -line {^violation type} [read $in]]]
  close $in
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
set out [open $summary a]
puts $out "nets routed: $guided; router's violations after the change: $violations, $antennas antenna violations"
close $out
if {$antennas} {
  error "$antennas antenna violations, and the kit has no diode to repair them"
}
write_stage 10_eco
