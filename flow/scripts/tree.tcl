# Clock tree, first session: the test ports' and ties' repair, the tree
# builder and the rebuild of the small gated trees. The rest of the stage
# (cts.tcl) runs in a session of its own on the saved database: run r6's
# first two tree stages, which ran both in one session, stopped with signal
# 11 in the first repair_design after the tree's cells had been destroyed,
# while trial t17, which read the builder's tree from a database, rebuilt it
# and repaired it in a new session, did not.
source [file join [file dirname [info script]] corners.tcl]

set corners $::env(STA_CORNERS)
read_backend_stage 7_place $corners
read_sdc $::env(SDC_FUNC)
set_parasitics
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use_cells
set_padding
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells_before [llength [$block getInsts]]

# scan enable, test mode and ties
# Case analysis holds scan_en and test_mode in both modes, so placement
# leaves their loads unbuffered: scan_en's thousands, and the 282 loads of
# test_mode's inverter, which run r1 signed off with a slew of 5.7 ns (306
# pins over Liberty's 320 ps at every corner, all in its cone). One tie cell
# can also drive a thousand macro pins across the core. All are buffered or
# split here, with both ports free, because sign-off judges their slew and
# the router cannot take such nets.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 $tie
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# macro clock pins
# The tree builder gives macros a tree of their own, clocked far ahead of the
# registers, so their clock pins leave the net now and join the register tree
# once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend macro_pins $iterm
    }
  }
}
puts "macro clock pins off the tree: [llength $macro_pins]"

# clock trees
# Every leaf buffer's input is a pin of the trunk, and each pin costs about
# 0.4 um of wire below M6 (run x1: 2,567 pins on 392 trunk nets, about 970 of
# them leaf-level loads). Larger clusters give fewer leaf buffers and levels.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -apply_ndr none \
  -repair_clock_nets

# The builder leaves the small gated trees with leaves of about nine
# registers; they are rebuilt in clusters (gated_leaves.tcl).
source [file join [file dirname [info script]] gated_leaves.tcl]
rebuild_gated_leaves

set out [open $build/reports/tree_cells.txt w]
puts $out "cells before the tree $cells_before"
foreach iterm $macro_pins {
  puts $out "macro clock pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
close $out
write_stage 8_tree

