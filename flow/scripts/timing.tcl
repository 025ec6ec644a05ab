source [file join [file dirname [info script]] corners.tcl]

# one corner a session, as sign-off reads it
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set corners [list $corner]
read_backend_stage $stage $corners
set_parasitics

set ::clock_tree_built 1
if {$stage eq "final"} {
  read_spef $build/views/$::env(DESIGN_TOP)_$corner.spef
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  read_spef $build/views/$::env(DESIGN_TOP)_$corner.spef
} else {
  if {$stage eq "8_cts"} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  read_built_constraints [expr {$stage eq "8_cts" ? "-placement" : "-global_routing"}]
}

set summary $build/reports/${stage}_timing_$corner.txt
file delete $summary
report_corners $summary $stage
write_latencies $build/reports/${stage}_latencies_$corner.txt {clk axil_clk} $corners
