source [file join [file dirname [info script]] corners.tcl]

# one corner a session, because with several loaded the fast view gets the
# slow delays
set corner $::env(VIEWS_CORNER)
set top $::env(DESIGN_TOP)
set views $build/views
set work $build/views_raw
file mkdir $views $work
read_backend_stage final [list $corner]
set_parasitics

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $views/${top}_$corner.spef
write_spef $spef

# functional constraints
# write_timing_model counts an input's driving cell into every arc, so the
# model is written from the SDC without set_driving_cell.
set in [open $::env(SDC_FUNC)]
set text [read $in]
close $in
set sdc $work/${top}_func_$corner.sdc
set out [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out

set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# block timing at the ports
# It is taken before the model is written, because output arrivals after
# write_timing_model differ from those before it by up to a picosecond.
source [file join [file dirname [info script]] port_timing.tcl]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
write_port_timing $work/ports_$corner.txt [list "area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]"]

# timing model as the tool writes it, which liberty.py sets to the block timing
write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_$corner.lib
