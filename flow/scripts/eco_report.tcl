source [file join [file dirname [info script]] corners.tcl]

# timing and slew of the changed database on extracted wires
set corners $::env(STA_CORNERS)
read_backend_stage 10_eco $corners
set_parasitics
set summary $build/reports/eco_after.txt
file delete $summary
set spef $build/10_eco_after.spef
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners $summary "after the change"
source [file join [file dirname [info script]] clock_slew.tcl]
set out [open $summary a]
puts $out [clock_slew_line $clock_slew_corner $clock_slew_limit_ps]
close $out
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set out [open $summary a]
puts $out "pins over their slew limit at some corner: [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]"
close $out
file delete $spef
