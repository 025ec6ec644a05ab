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
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# registers' mean late arrival at the slow corner
proc register_mean {port} {
  set corner [lindex $::corners 0]
  set total 0.0
  set count 0
  set sinks {}
  dict for {net loads} [clock_nets $port] {
    foreach iterm $loads {
      dict set sinks $iterm 1
    }
  }
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $sinks $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      set total [expr {$total + [lindex [clock_arrival $pin $corner] 0]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [lindex [clock_arrival $pin [lindex $::corners 0]] 0]
}

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# macros on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the trunk
# net whose arrival brings the macro nearest the target lead, so a trunk net
# keeps only buffers as loads. A first guess of the buffer's delay picks every
# source, and one timing update per round corrects the macros that miss.
set register_mean [register_mean clk]
set lead $::env(CTS_MACRO_LEAD_PS)
set target [expr {$register_mean - 0.75 * $lead}]
set closest {}
set trunk {}
dict for {net loads} [clock_nets clk] {
  set driver [$net getFirstOutput]
  if {![llength $loads] && $driver ne "NULL"} {
    lappend trunk [list $net [late_arrival $driver] [[$driver getInst] getLocation]]
  }
}
puts [format "register mean %.1f ps, macro target %.1f ps, %d trunk nets" $register_mean $target [llength $trunk]]

set by_macro {}
foreach iterm $macro_pins {
  dict lappend by_macro [$iterm getInst] $iterm
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macros {}
set index 0
dict for {macro pins} $by_macro {
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
  set box [$macro getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set x [expr {$pin_x + $side * int(($::env(MACRO_HALO_UM) + 1.0) * $dbu)}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set ranked {}
  foreach candidate $trunk {
    lassign $candidate source arrival location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    lappend ranked [list $source $arrival $distance]
  }
  lappend macros [list $macro [lindex $pins 0] [$buffer findITerm A] $ranked 30.0]
  incr index
}

proc pick_source {ranked delay tried {reach ""}} {
  if {$reach eq ""} {
    set reach $::env(CTS_MACRO_REACH_UM)
  }
  set best ""
  foreach candidate $ranked {
    lassign $candidate source arrival distance
    if {$source in $tried || $distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $::target) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $source $arrival]
    }
  }
  return [lrange $best 1 2]
}

set pending {}
foreach item $macros {
  lappend pending [list {*}$item {}]
}
for {set round 0} {$round < 6 && [llength $pending]} {incr round} {
  set placed {}
  foreach item $pending {
    lassign $item macro pin input ranked delay tried
    lassign [pick_source $ranked $delay $tried] source arrival
    if {$source eq "" && ![llength $tried]} {
      lassign [pick_source $ranked $delay $tried 1e9] source arrival
    }
    if {$source eq ""} {
      continue
    }
    $input disconnect
    $input connect $source
    lappend placed [list $macro $pin $input $ranked $delay [linsert $tried end $source] $arrival]
  }
  retime
  set register_mean [register_mean clk]
  set pending {}
  foreach item $placed {
    lassign $item macro pin input ranked delay tried arrival
    set latency [late_arrival $pin]
    set offset [expr {$latency - $register_mean}]
    set miss [expr {max($offset, -$lead - $offset, 0.0)}]
    if {![dict exists $closest $macro] || $miss < [lindex [dict get $closest $macro] 1]} {
      dict set closest $macro [list [$input getNet] $miss]
    }
    if {$miss > 0} {
      lappend pending [list $macro $pin $input $ranked [expr {$latency - $arrival}] $tried]
    }
  }
  puts "macro clock round $round: [llength $pending] of [llength $macros] macros outside the lead"
}

# macros that never fell inside keep their nearest source
set changed 0
foreach item $macros {
  lassign $item macro pin input
  set source [lindex [dict get $closest $macro] 0]
  if {[$input getNet] ne $source} {
    $input disconnect
    $input connect $source
    set changed 1
  }
}
if {$changed} {
  retime
}
set register_mean [register_mean clk]

set report [open $build/reports/cts_macros.txt w]
foreach item $macros {
  lassign $item macro pin input
  set latency [late_arrival $pin]
  puts $report [format "%-40s %-28s %7.1f ps %+6.1f ps" [$macro getName] [[$input getNet] getName] \
    $latency [expr {$latency - $register_mean}]]
}
close $report

# control tree
# axil_clk has a short tree of its own, so a chain of buffers at its pin brings
# its registers to the core tree's insertion delay.
set core_mean [register_mean clk]
set port [$block findBTerm axil_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set chain_y [expr {[[$block getCoreArea] yMax] - int(2.0 * $dbu)}]
set control_mean [register_mean axil_clk]
set chain 0
set step 1e9
while {$core_mean - $control_mean > $::env(CTS_CONTROL_BALANCE_PS)} {
  set before $control_mean
  set count [expr {max(1, int(($core_mean - $control_mean) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -location [list [expr {$chain_x / double($dbu)}] [expr {$chain_y / double($dbu)}]] \
      -buffer_name control_clock_delay_$chain -net_name control_clock_$chain
    incr chain
  }
  retime
  set control_mean [register_mean axil_clk]
  set step [expr {($control_mean - $before) / $count}]
  if {$step < 1.0} {
    error "a delay buffer on axil_clk added [format %.1f $step] ps"
  }
}
puts [format "axil_clk: %d delay buffers, mean %.1f ps against %.1f ps on clk" $chain $control_mean $core_mean]

set_padding
detailed_placement
check_placement -verbose

# timing with the tree
read_built_constraints -placement
set summary $build/reports/cts_summary.txt
file delete $summary
report_corners $summary "tree built"

# repair at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100
report_corners $summary "setup repaired"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
report_corners $summary "hold repaired"

set_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $summary "legalized"

set out [open $summary a]
puts $out "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
close $out
write_latencies $build/reports/cts_latencies.txt {clk axil_clk} $corners
set report_stage cts
source [file join [file dirname [info script]] reports.tcl]
write_stage 8_cts
