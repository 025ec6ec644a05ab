source [file join [file dirname [info script]] corners.tcl]

# One mode a session, timed at the first corner on its extracted wires.
# The mode's SDC sources the sign-off command's own Tcl, so the view is the
# set of constraints as OpenSTA holds them after reading it.
set mode $::env(VIEWS_MODE)
set corner [lindex $::env(STA_CORNERS) 0]
set top $::env(DESIGN_TOP)
set work $build/views_raw
file mkdir $work
read_backend_stage final [list $corner]
set_parasitics

# constraints without the input drivers, as the Liberty views assume them
set in [open $::env(VIEWS_SDC)]
set text [read $in]
close $in
set sdc $work/${top}_$mode.sdc
set out [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out

set ::clock_tree_built 1
set spef $build/views/${top}_$corner.spef
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/views/${top}_$mode.sdc
