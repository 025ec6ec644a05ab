source [file join [file dirname [info script]] corners.tcl]

set corners $::env(STA_CORNERS)
read_backend_stage 8_tree $corners
read_sdc $::env(SDC_FUNC)
set_parasitics
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use_cells
set_padding
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# cells before the tree, and the macros' clock pins, which tree.tcl took
# off the net before the tree builder ran (it gives macros a tree of their
# own, clocked far ahead of the registers); they join the register tree
# once it is built
set cells_before ""
set macro_pins {}
set in [open $build/reports/tree_cells.txt]
foreach line [split [string trim [read $in]] \n] {
  if {[regexp {^cells before the tree (\d+)$} $line -> count]} {
    set cells_before $count
  } elseif {[regexp {^macro clock pin (\S+) (\S+)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] ne "NULL"} {
      error "macro clock pin $inst_name/$pin_name not found off the net"
    }
    lappend macro_pins $iterm
  } else {
    error "reports/tree_cells.txt: unread line: $line"
  }
}
close $in
if {$cells_before eq "" || ![llength $macro_pins]} {
  error "reports/tree_cells.txt lacks the cell count or the macro clock pins"
}
puts "macro clock pins off the tree: [llength $macro_pins]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# registers' mean late arrival at the slow corner
proc register_pins {port} {
  set sinks {}
  dict for {net loads} [clock_nets $port] {
    foreach iterm $loads {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set sinks $iterm 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $sinks [sta::sta_to_db_pin $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_latency {pins} {
  set corner [lindex $::corners 0]
  set total 0.0
  set count 0
  foreach pin $pins {
    set late [lindex [clock_arrival $pin $corner] 0]
    if {$late ne ""} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at any of [llength $pins] pins, e.g. [get_full_name [lindex $pins 0]]"
  }
  return [expr {$total / $count}]
}

proc register_mean {port} {
  return [mean_latency [register_pins $port]]
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [lindex [clock_arrival $pin [lindex $::corners 0]] 0]
}

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# branch sources
# A branch can hang on any ungated clk net that drives only buffers and clock
# gates, so no net gains a sink above the last buffer level.
set sources {}
dict for {net loads} [clock_nets clk 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set gates_only 1
  foreach iterm $loads {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gates_only 0
    }
  }
  if {$gates_only} {
    lappend sources [list $net [[$driver getInst] getLocation]]
  }
}

proc source_arrivals {} {
  set ::arrivals {}
  foreach candidate $::sources {
    set net [lindex $candidate 0]
    dict set ::arrivals $net [late_arrival [$net getFirstOutput]]
  }
}

proc source_arrival {net} {
  if {[dict exists $::arrivals $net]} {
    return [dict get $::arrivals $net]
  }
  return [late_arrival [$net getFirstOutput]]
}

proc pick_source {branch reach} {
  lassign [[dict get $branch input] getAvgXY] - x y
  set target [expr {$::register_mean + [dict get $branch goal] - [dict get $branch delay]}]
  set best ""
  foreach candidate $::sources {
    lassign $candidate source location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($::dbu)}]
    if {$source in [dict get $branch tried] || $distance > $reach} {
      continue
    }
    set miss [expr {abs([dict get $::arrivals $source] - $target)}]
    set cost [expr {$miss + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $source $miss]
    }
  }
  return [lrange $best 1 2]
}

# Each round moves every branch outside its window to the source whose arrival
# brings its registers nearest the goal, from the delay seen behind its last
# source, and then updates the timing once. A move also loads the other
# branches, so a branch that came out worse than before goes back to its best
# source and stays there.
proc hang_branches {label branches pending} {
  set best {}
  set frozen {}
  set back {}
  for {set round 0} {$round <= $::env(CTS_BRANCH_ROUNDS)} {incr round} {
    if {$round > 0} {
      foreach name $back {
        set input [dict get $branches $name input]
        $input disconnect
        $input connect [lindex [dict get $best $name] 0]
      }
      foreach name $pending {
        if {$name in $frozen} {
          continue
        }
        set branch [dict get $branches $name]
        # The search widens until a source's arrival falls inside the
        # branch's window, because a late macro had only late sources near it.
        set half [expr {([dict get $branch high] - [dict get $branch low]) / 2.0}]
        set source ""
        set miss 1e9
        for {set reach $::env(CTS_BRANCH_REACH_UM)} {($source eq "" || $miss > $half) && $reach < 1000} {set reach [expr {2 * $reach}]} {
          lassign [pick_source $branch $reach] found found_miss
          if {$found ne "" && ($source eq "" || $found_miss < $miss)} {
            set source $found
            set miss $found_miss
          }
        }
        if {$source eq ""} {
          continue
        }
        set input [dict get $branch input]
        $input disconnect
        $input connect $source
        dict set branches $name tried [linsert [dict get $branch tried] end $source]
      }
      retime
    }
    set ::register_mean [register_mean clk]
    source_arrivals
    set branches [partner_goals $branches]
    set pending {}
    set back {}
    set total 0.0
    dict for {name branch} $branches {
      set net [[dict get $branch input] getNet]
      if {$net eq "NULL"} {
        lappend pending $name
        continue
      }
      set offset [expr {[mean_latency [dict get $branch pins]] - $::register_mean}]
      set miss [expr {max($offset - [dict get $branch high], [dict get $branch low] - $offset, 0.0)}]
      set total [expr {$total + $miss}]
      if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 1] || $net eq [lindex [dict get $best $name] 0]} {
        dict set best $name [list $net $miss]
      } elseif {$miss > [lindex [dict get $best $name] 1] + 1.0} {
        lappend back $name
        lappend frozen $name
        continue
      }
      dict set branches $name delay [expr {$offset + $::register_mean - [source_arrival $net]}]
      if {$miss > 0 && $name ni $frozen} {
        lappend pending $name
      }
    }
    puts [format "%s round %d: %d of %d outside their window, %.1f ps in all" \
      $label $round [llength $pending] [dict size $branches] $total]
    if {![llength $pending] && ![llength $back]} {
      break
    }
  }
  if {[llength $back]} {
    foreach name $back {
      set input [dict get $branches $name input]
      $input disconnect
      $input connect [lindex [dict get $best $name] 0]
    }
    retime
  }
  set ::register_mean [register_mean clk]
  return $branches
}

# A branch with partners aims at their mean arrival, inside its window.
proc partner_goals {branches} {
  dict for {name branch} $branches {
    if {[dict exists $branch partners]} {
      set goal [expr {[mean_latency [dict get $branch partners]] - $::register_mean}]
      dict set branches $name goal $goal
      dict set branches $name low [expr {$goal - $::window}]
      dict set branches $name high [expr {$goal + $::window}]
    }
  }
  return $branches
}

# registers outside a group that launch into it or capture from it
proc partner_pins {pins} {
  set group {}
  set data {}
  set outputs {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    dict set group [get_full_name $cell] 1
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] eq "D"} {
        lappend data $input
      }
    }
    lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
  }
  set partners {}
  set ends {}
  if {[llength $data]} {
    lappend ends {*}[get_fanin -to $data -startpoints_only -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat -only_cells]
  }
  foreach cell $ends {
    set name [get_full_name $cell]
    if {![dict exists $group $name] && [dict exists $::clock_pin_of $name]} {
      dict set partners $name 1
    }
  }
  set result {}
  foreach name [dict keys $partners] {
    lappend result [dict get $::clock_pin_of $name]
  }
  return $result
}

# gated branches
# The tree builder balances the registers behind clock gates against the
# others only coarsely. A gate whose registers miss the mean of their partners
# (the registers that launch into them or capture from them) gets its clock
# from another source, because a gate balanced to the register mean alone left
# paths 57 ps short on run x1.
set window $::env(CTS_GATE_WINDOW_PS)
set clock_pin_of {}
foreach pin [register_pins clk] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set by_pin {}
foreach pin [register_pins clk] {
  dict set by_pin [sta::sta_to_db_pin $pin] $pin
}
set ungated [clock_nets clk 0]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  dict for {net loads} [clock_nets_from [[$inst findITerm GCLK] getNet] 1] {
    foreach iterm $loads {
      if {[dict exists $by_pin $iterm]} {
        lappend pins [dict get $by_pin $iterm]
      }
    }
  }
  if {[llength $pins] && [dict exists $ungated [[$inst findITerm CLK] getNet]]} {
    dict set gates [$inst getName] [dict create input [$inst findITerm CLK] pins $pins \
      goal 0.0 low [expr {-$window}] high $window delay 0.0 tried [list [[$inst findITerm CLK] getNet]]]
    set partners [partner_pins $pins]
    if {[llength $partners]} {
      dict set gates [$inst getName] partners $partners
    }
  }
}
set paired 0
dict for {name gate} $gates {
  incr paired [dict exists $gate partners]
}
puts "gated branches: [dict size $gates], $paired with partners"

set register_mean [register_mean clk]
source_arrivals
set gates [hang_branches "gated branches" $gates {}]

# delay buffers that the tree builder put in front of a gate that has moved
# are left without loads
set removed 0
while {1} {
  set idle {}
  foreach candidate $sources {
    set net [lindex $candidate 0]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend idle $net
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach net $idle {
    set buffer [[$net getFirstOutput] getInst]
    set sources [lsearch -all -inline -not -index 0 $sources $net]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
if {$removed} {
  puts "idle clock buffers removed: $removed"
  retime
}

# macros on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from a branch
# source, and is clocked ahead of the register mean by up to the lead.
# Routing moves the macros' arrivals by a few picoseconds against the
# registers', so the tree aims a guard inside the window.
set lead $::env(CTS_MACRO_LEAD_PS)
set guard $::env(CTS_MACRO_GUARD_PS)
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
  set pin [lindex $pins 0]
  dict set macros [$macro getName] [dict create input [$buffer findITerm A] \
    pins [list [get_pins [$macro getName]/[[$pin getMTerm] getName]]] \
    goal [expr {-0.75 * $lead}] low [expr {$guard - $lead}] high [expr {-$guard}] delay 40.0 tried {}]
  incr index
}
set macros [hang_branches "macro clocks" $macros [dict keys $macros]]

# A macro still outside the lead gets a weaker buffer when it is early and a
# stronger one when it is late, which moves it alone.
set sizes $::env(CTS_MACRO_BUFFERS)
for {set step 0} {$step < 3} {incr step} {
  set resized 0
  dict for {name macro} $macros {
    set offset [expr {[mean_latency [dict get $macro pins]] - $register_mean}]
    set buffer [[dict get $macro input] getInst]
    set size [lsearch $sizes [[$buffer getMaster] getName]]
    if {$offset < $guard - $lead && $size > 0} {
      incr size -1
    } elseif {$offset > -$guard && $size < [llength $sizes] - 1} {
      incr size
    } else {
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
    incr resized
  }
  if {!$resized} {
    break
  }
  retime
  set register_mean [register_mean clk]
  puts "macro clock buffers resized: $resized"
}

# leaves
# The tree builder left the leaf clusters of the feedthrough's west column
# later than the rest (run y2: core skew 83.5 ps at SS, the latest registers in
# u_feedthrough.stage_west). The registers' arrivals are held inside a band of
# CTS_LEAF_BAND_PS around their mean: a leaf buffer with a register outside it
# is sized one step toward the band, and one still outside takes its clock
# from another source, aimed to bring its outermost register inside. A leaf
# is a buffer with registers on its net (the tree builder also hangs its own
# delay buffers there, as on the west column's leaves of y3); every net below
# it counts as tried, so that no leaf hangs below itself.
set leaf_window 0.0
set ungated [clock_nets clk 0]
set leaves {}
dict for {net loads} $ungated {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  set tried {}
  dict for {below sinks} [clock_nets_from $net 1] {
    lappend tried $below
    foreach iterm $sinks {
      if {[dict exists $by_pin $iterm]} {
        lappend pins [dict get $by_pin $iterm]
      }
    }
  }
  set direct 0
  foreach iterm $loads {
    incr direct [dict exists $by_pin $iterm]
  }
  if {!$direct} {
    continue
  }
  set input [$inst findITerm A]
  lappend tried [$input getNet]
  dict set leaves [$inst getName] [dict create input $input pins $pins goal 0.0 \
    low [expr {-$leaf_window}] high $leaf_window delay 0.0 tried $tried]
}
proc arrival_span {pins} {
  set times {}
  foreach pin $pins {
    set late [lindex [clock_arrival $pin [lindex $::corners 0]] 0]
    if {$late ne ""} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The band is centred on the register mean unless one side already lies
# inside it, in which case it starts at that side.
proc leaf_band {} {
  set band $::env(CTS_LEAF_BAND_PS)
  lassign [arrival_span [register_pins clk]] first last
  set mean [register_mean clk]
  set low [expr {$mean - $band / 2.0}]
  set high [expr {$mean + $band / 2.0}]
  if {$first > $low} {
    set low $first
    set high [expr {$first + $band}]
  } elseif {$last < $high} {
    set high $last
    set low [expr {$last - $band}]
  }
  return [list $mean $low $high $first $last]
}

set sizes $::env(CTS_BUFFERS)
for {set step 0} {$step < 2} {incr step} {
  lassign [leaf_band] mean band_low band_high first last
  set resized 0
  set outside 0
  dict for {name leaf} $leaves {
    lassign [arrival_span [dict get $leaf pins]] leaf_first leaf_last
    set buffer [[dict get $leaf input] getInst]
    set size [lsearch $sizes [[$buffer getMaster] getName]]
    if {$leaf_last > $band_high && $leaf_first >= $band_low} {
      incr outside
      if {$size < 0 || $size >= [llength $sizes] - 1} {
        continue
      }
      incr size
    } elseif {$leaf_first < $band_low && $leaf_last <= $band_high} {
      incr outside
      if {$size <= 0} {
        continue
      }
      incr size -1
    } else {
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
    incr resized
  }
  puts [format "leaves: %d, registers from %.1f to %.1f ps, band %.1f to %.1f ps, %d leaves outside, %d resized" \
    [dict size $leaves] $first $last $band_low $band_high $outside $resized]
  if {!$resized} {
    break
  }
  retime
}

# a leaf still outside aims its mean so that its outermost register comes
# two picoseconds inside the band
lassign [leaf_band] mean band_low band_high first last
set register_mean $mean
set moving {}
dict for {name leaf} $leaves {
  lassign [arrival_span [dict get $leaf pins]] leaf_first leaf_last
  set offset [expr {[mean_latency [dict get $leaf pins]] - $mean}]
  if {$leaf_last > $band_high && $leaf_first >= $band_low} {
    set goal [expr {$offset - ($leaf_last - $band_high) - 2.0}]
  } elseif {$leaf_first < $band_low && $leaf_last <= $band_high} {
    set goal [expr {$offset + ($band_low - $leaf_first) + 2.0}]
  } else {
    continue
  }
  dict set leaves $name goal $goal
  dict set leaves $name low [expr {$goal - 3.0}]
  dict set leaves $name high [expr {$goal + 3.0}]
  dict set moving $name [dict get $leaves $name]
}
puts "leaves to move: [dict size $moving]"
if {[dict size $moving]} {
  source_arrivals
  hang_branches "leaves" $moving {}
  set register_mean [register_mean clk]
}
lassign [leaf_band] mean band_low band_high first last
puts [format "registers after the leaves: %.1f to %.1f ps, %.1f ps apart" $first $last [expr {$last - $first}]]

# Each branch's offset from the register mean and, for a gate, the offset of
# its partners' mean from its own and the widest offset to any one partner.
set report [open $build/reports/cts_branches.txt w]
set worst_mean 0.0
set worst_pair 0.0
foreach {kind branches} [list gate $gates macro $macros] {
  dict for {name branch} $branches {
    set own [mean_latency [dict get $branch pins]]
    set line [format "%-6s %-48s %-36s %+6.1f ps" $kind $name [[[dict get $branch input] getNet] getName] \
      [expr {$own - $register_mean}]]
    if {[dict exists $branch partners]} {
      set offsets {}
      foreach pin [dict get $branch partners] {
        lappend offsets [expr {[lindex [clock_arrival $pin [lindex $corners 0]] 0] - $own}]
      }
      set mean_offset [expr {[mean_latency [dict get $branch partners]] - $own}]
      set pair [expr {max(abs([tcl::mathfunc::min {*}$offsets]), abs([tcl::mathfunc::max {*}$offsets]))}]
      set worst_mean [expr {max($worst_mean, abs($mean_offset))}]
      set worst_pair [expr {max($worst_pair, $pair)}]
      append line [format "  partners %d, their mean %+6.1f ps, widest %6.1f ps" [llength $offsets] $mean_offset $pair]
    }
    puts $report $line
  }
}
puts $report [format "gated against partners: worst mean offset %.1f ps, widest single offset %.1f ps" $worst_mean $worst_pair]
puts $report [format "registers: %.1f to %.1f ps, %.1f ps apart, %d leaves moved to another source" \
  $first $last [expr {$last - $first}] [dict size $moving]]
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

# repair at every corner
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
report_corners $summary "design repaired"
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100
report_corners $summary "setup repaired"
repair_hold $::env(CTS_HOLD_MARGIN_PS)
report_corners $summary "hold repaired"

set_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $summary "legalized"

set out [open $summary a]
puts $out "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
close $out
# trunk wires
# The trunk nets get no rule of their own. On run r2 the tree builder's rule,
# double spacing on every layer, took 0.72 um of wire below M6 for each trunk
# pin, against 0.40 um for the trunk nets at the default rule. Run r6, with
# double spacing on M6 and M7 only (cf7e19a), measured 0.59 um a pin on its
# routed database (trial t18, runs/r5-r6-tree.rst): the wider spacing on the
# trunk layers still moves each pin's via stack, most of it on M4.

write_latencies $build/reports/cts_latencies.txt {clk axil_clk} $corners
set report_stage cts
source [file join [file dirname [info script]] reports.tcl]
write_stage 8_cts
