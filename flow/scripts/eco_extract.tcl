source [file join [file dirname [info script]] load.tcl]

# Extraction drops the router's patches from the database in the session, so
# the routed database is extracted here and never written back.
read_stage 9_route
set_parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_route.spef
