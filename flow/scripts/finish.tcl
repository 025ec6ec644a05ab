source [file join [file dirname [info script]] load.tcl]

# the second ECO pass's routed database (backend.mk)
read_db $build/11_eco.odb

# fill
filler_placement $::env(FINISH_FILL_CELLS)
global_connect
check_placement -verbose

# No later stage may leave a net under a port's name that is not the port's
# net (see rename_port_named_nets); the netlists are written from this
# database.
puts "nets renamed at the finish: [rename_port_named_nets]"

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $build/final.odb
write_def $build/final.def

# GDS and picture
set lefs [list $::lef_dir/asap7_tech_1x_201209.lef $::lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $::lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $::env(SYNTH_MACROS) {
  lappend lefs $::lef_dir/$macro.lef
}
set gds [list $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r [file join [file dirname [info script]] stream.py] \
  -rd in_def=$build/final.def \
  -rd top=$::env(DESIGN_TOP) \
  -rd lefs=[join $lefs ,] \
  -rd gds=[join $gds ,] \
  -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd layers=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd allow_empty=$::env(FINISH_GDS_ALLOW_EMPTY) \
  -rd out=$build/final.gds \
  -rd picture=$build/final.png >@ stdout 2>@ stderr
