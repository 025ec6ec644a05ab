# The stage runs in a child session. If that session stops (on run r1's
# routed database, a trial of the clock leaf split that also split a net of
# the trunk crashed global_route -end_incremental), the stage writes the
# routed database unchanged as 10_eco_place.odb and says why in
# reports/eco_failed.txt; eco_route.sh then falls back to the routed
# database, and the own check eco-checks fails.
if {![info exists ::env(ECO_CHILD)]} {
  set build $::env(BUILD_DIR)
  file delete $build/reports/eco_failed.txt
  if {[catch {exec env ECO_CHILD=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr} message]} {
    file mkdir $build/reports
    set out [open $build/reports/eco_failed.txt w]
    puts $out "ECO stage stopped: [lindex [split [string trim $message] \n] end]"
    puts $out "10_eco_place.odb is a copy of 9_route.odb, without the ECO's changes"
    close $out
    puts "ECO stage stopped: $message"
    file copy -force $build/9_route.odb $build/10_eco_place.odb
  }
  exit 0
}

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]

set corners $::env(STA_CORNERS)
read_backend_stage 9_route $corners
set_parasitics
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use_cells
set_padding
set block [ord::get_db_block]
set summary $build/reports/eco_summary.txt
file delete $summary

proc note {text} {
  set out [open $::summary a]
  puts $out $text
  close $out
  puts $text
}

# extracted parasitics of the routed database, at every corner
# Extraction in this session would drop the router's patches, and the router
# would then find some 1.4 million violations on untouched wires (run x1's ECO
# trials), so the parasitics come from eco_extract.tcl.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/9_route.spef
  }
}

# The port budgets count from the registers' mean clock arrival, so the SDC
# is read with the extracted wires in place, and they are read again after.
set ::clock_tree_built 1
read_extracted
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_extracted

# pins over their slew limit at every corner, as the extracted wires give them
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  if {![dict size $pins] && [regexp {VIOLATED} $text]} {
    error "the slew report could not be read:\n$text"
  }
  return [dict keys $pins]
}

# the same, with each pin's limit: name limit name limit ...
proc slew_misses_limits {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit]} {
      if {![dict exists $pins $name] || $limit < [dict get $pins $name]} {
        dict set pins $name $limit
      }
    }
  }
  if {![dict size $pins] && [regexp {VIOLATED} $text]} {
    error "the slew report could not be read:\n$text"
  }
  return $pins
}

proc report_state {label} {
  report_corners $::summary $label
  note "$label: pins over their slew limit at some corner: [llength [slew_misses]]"
}
report_state extracted

# Each violation in the router's report is a 'violation type' line followed
# by a 'srcs:' line that names nets, instance pins and obstructions.
proc violation_nets {file} {
  set nets {}
  set count 0
  if {![file exists $file]} {
    error "the router's report $file is missing"
  }
  set in [open $file]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[[ord::get_db_block] findNet $source] ne "NULL"} {
          dict set nets $source 1
        }
      }
    }
  }
  close $in
  if {$count && ![dict size $nets]} {
    error "$file names no net for its $count violations"
  }
  return [list $count [dict keys $nets]]
}
lassign [violation_nets $build/reports/route_drc.rpt] violations drc_nets
note "router's violations before the change: $violations, on [llength $drc_nets] nets"

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [instance_state]
set cells_before [dict size $before]


# slew
# repair_design estimates each net it visits again, and with no global route
# in the session it falls back to wire load models and sees almost no misses
# on long routed nets. So the drivers of the pins that miss on extracted wires
# are sized up here, one drive strength a round, within their footprint family.
proc barred {name} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stronger {master} {
  if {[barred $master]} {
    return ""
  }
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[LRS]+)$} $master -> stem drive fast tail]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${stem}*${tail}] {
    set name [get_name $cell]
    if {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[LRS]+)$} $name -> other size - -] && $other eq $stem &&
        $size > $drive && ($best eq "" || $size < [lindex $best 0]) && ![barred $name]} {
      set best [list $size $name]
    }
  }
  return [lindex $best 1]
}

# clock slew at TT
# Sign-off holds every clock pin to 60 ps of slew at TT (clock_slew.tcl). The
# tree stage clusters leaves up to CTS_CLUSTER_DIAMETER_UM across and times
# their wires at M5's resistance, but the router puts leaves on M2 to M4 and
# around the macros, so a leaf whose loads lie on both sides of a macro can
# pass that limit at its far loads (run r1: 42 pins up to 79.4 ps on six
# clock nets; the worst leaf, 32 loads across two macros, also held the two
# latest registers of the SS core skew). Such a leaf is split into the groups
# of its loads (split_leaf). A clock net that cannot be split gets a stronger
# driver. The slews are read on the extracted wires, against the limit less a
# margin of 4 ps, for the other changes of this stage.
source [file join [file dirname [info script]] clock_slew.tcl]
set clock_slew_margin_ps 4

# The loads of a leaf are cut into groups wherever two neighbours along the
# longer side of their box stand more than clock_split_gap_um apart (run r1:
# each of the six leaves over the limit held two to four such groups, set
# apart by macros, the worst 93 um from its buffer). The group nearest the
# buffer stays on it; each other group gets a copy of the buffer on the same
# input net, placed beside the pin of that net nearest to the group (see
# below), or else at the group's load nearest the centre of the group's box.
# The number of copies made is returned.
set clock_split_gap_um 8
set clock_split_reach_um 40

# Level of every clock net: its clock port, the clock gate above it (or none)
# and the number of buffers and inverters between that gate (or the port)
# and the net. Nets of one level reach their loads at about the same time.
# Nets with a load other than the tree's buffers, inverters and gates (a
# register, a macro) are listed in ::clock_sink_nets.
proc clock_net_levels {ports} {
  set ::clock_sink_nets {}
  set levels {}
  foreach port $ports {
    set frontier [list [list [[[ord::get_db_block] findBTerm $port] getNet] none 0]]
    while {[llength $frontier]} {
      lassign [lindex $frontier end] net gate depth
      set frontier [lrange $frontier 0 end-1]
      if {$net eq "NULL" || [dict exists $levels [$net getName]]} {
        continue
      }
      dict set levels [$net getName] [list $port $gate $depth]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {![clock_tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} {
          dict set ::clock_sink_nets [$net getName] 1
          continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend frontier [list [$output getNet] [$inst getName] 0]
        } else {
          lappend frontier [list [$output getNet] $gate [expr {$depth + 1}]]
        }
      }
    }
  }
  return $levels
}
proc split_leaf {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $drivers] != 1} {
    error "clock net $net_name has [llength $drivers] drivers"
  }
  set buffer [[lindex $drivers 0] getInst]
  set box [$buffer getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set gap [expr {round($::clock_split_gap_um * $dbu)}]
  set groups {}
  set group {}
  set last ""
  foreach load $sorted {
    if {$last ne "" && [lindex $load $axis] - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last [lindex $load $axis]
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    note "clock leaf $net_name: its [llength $loads] loads lie in one group: not split"
    return 0
  }
  # the group nearest the buffer, by its nearest load, stays
  set near -1
  set best ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    foreach load [lindex $groups $i] {
      set distance [expr {abs([lindex $load 1] - $bx) + abs([lindex $load 2] - $by)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set near $i
      }
    }
  }
  set master [$buffer getMaster]
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} {
    error "clock buffer [$buffer getName] has no input net"
  }
  set made 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i == $near} {
      continue
    }
    set group [lindex $groups $i]
    set gx [lmap load $group {lindex $load 1}]
    set gy [lmap load $group {lindex $load 2}]
    set cx [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]
    set spot ""
    foreach load $group {
      set distance [expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}]
      if {$spot eq "" || $distance < [lindex $spot 0]} {
        set spot [list $distance [lindex $load 1] [lindex $load 2]]
      }
    }
    lassign $spot - px py
    # The copy stands beside the pin nearest to the group's centre of any
    # trunk net (one that drives only the tree's cells) at the same level as
    # the buffer's input net, under the same clock gate (clock_net_levels),
    # when that pin lies within
    # clock_split_reach_um, and it is driven from that net. The trunk then
    # gains a pin and no run of its own, and the wire to the group is a
    # leaf's. On run r7 the copy eco_clock_split_10, placed amid its group
    # 34 um from its input net's pins, added 21.0 um on M4 and 22.1 um below
    # M6 to that trunk net; in trial t26, where only the input net's own pins
    # were looked at, a copy 93 um from them left 70.2 ps of slew at its input.
    set reach [expr {round($::clock_split_reach_um * $dbu)}]
    set nearest ""
    set level ""
    if {[dict exists $::clock_levels [$input getName]]} {
      set level [dict get $::clock_levels [$input getName]]
    }
    dict for {name other} $::clock_levels {
      if {$level eq "" || $other ne $level || [dict exists $::clock_sink_nets $name]} {
        continue
      }
      foreach iterm [[$block findNet $name] getITerms] {
        lassign [$iterm getAvgXY] - tx ty
        set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance $tx $ty $name]
        }
      }
    }
    set source $input
    if {$nearest ne ""} {
      lassign $nearest - px py name
      set source [$block findNet $name]
    }
    set index $::clock_copies
    incr ::clock_copies
    set copy eco_clock_split_$index
    set inst [odb::dbInst_create $block $master $copy]
    set new_net [odb::dbNet_create $block eco_clock_split_net_$index]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $new_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr made
    note [format "clock leaf %s (%s, %d loads): %d loads from (%.2f, %.2f) to (%.2f, %.2f) um moved to the copy %s at (%.2f, %.2f) um" \
      $net_name [$master getName] [llength $loads] [llength $group] \
      [expr {[tcl::mathfunc::min {*}$gx] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$gy] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$gx] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$gy] / double($dbu)}] \
      $copy [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    if {$source ne $input} {
      note "clock leaf $net_name: the copy $copy is driven from [$source getName], not from [$input getName]"
    }
  }
  return $made
}

set clock_limit [expr {$clock_slew_limit_ps - $clock_slew_margin_ps}]
set clock_nets [clock_slew_nets $clock_slew_corner $clock_limit]
note "clock nets with a load over $clock_limit ps of slew at $clock_slew_corner: [dict size $clock_nets]"
# First each such net's driver becomes its SLVT twin, which needs no new
# wire (clock_skew.tcl). On run r7 the copies of split leaves and the sized
# drivers routed 12 trunk nets again, one of them with 22.1 um on M3 to M5,
# and the trunk share fell from 95.20% to 94.89%.
source [file join [file dirname [info script]] clock_skew.tcl]
set flavour_swaps 0
foreach net_name [dict keys $clock_nets] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set twin [flavour_twin $master SL]
  if {$twin ne ""} {
    swap_master [[$driver getInst] getName] $twin
    incr flavour_swaps
    note [format "clock net %s: %.1f ps at its worst load; driver %s from %s to %s" \
      $net_name [dict get $clock_nets $net_name] [[$driver getInst] getName] $master $twin]
  }
}
# A net that the swap brought within the limit less clock_keep_margin_ps
# keeps its driver and its wires. Extraction here gives sign-off's clock
# slews (run r11: 65.2 ps at u_lane0.u_sampler.s1_state[26]/CLK in both),
# while a sized driver's net is routed again: on run r11 the ECO sized
# clkbuf_leaf_18_u_lane0.u_sampler.stage_clock at 57.7 ps after its swap,
# and the new route gave 65.2 ps.
# This holds for a net whose driver was SLVT already, as in the second pass.
set clock_keep_margin_ps 0.5
set clock_after_swap [expr {$clock_slew_limit_ps - $clock_keep_margin_ps}]
set clock_nets [clock_slew_nets $clock_slew_corner $clock_after_swap]
note "clock nets with a load over $clock_after_swap ps of slew at $clock_slew_corner after $flavour_swaps drivers became SLVT: [dict size $clock_nets]"
# centre of the given STA pins, in um
proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
}

# The loads of a clock net farther from its driver than clock_split_reach_um
# (Manhattan), as STA pins, when each of them is a macro clock buffer, which
# the tree stage hangs on the tree after building it (cts.tcl), and at least
# one other load stands within the reach; an empty list otherwise, so that a
# net of the trunk that the tree builder spread keeps its loads.
set clock_repeaters 0
proc far_clock_loads {net driver} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$driver getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {$::clock_split_reach_um * $dbu}]
  set far {}
  set near 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $bx) + abs($y - $by) > $reach} {
      if {![string match macro_clock_buffer_* [[$iterm getInst] getName]]} {
        return {}
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        error "no timing pin for [$iterm getName]"
      }
      lappend far $pin
    } else {
      incr near
    }
  }
  if {!$near} {
    return {}
  }
  return $far
}
set clock_levels [clock_net_levels {clk axil_clk}]
# nets whose loads changed, to be routed again
set clock_changed {}
set clock_copies 0
set clock_trunk_sized {}
foreach net_name [dict keys $clock_nets] {
  set net [$block findNet $net_name]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  note [format "clock net %s: %.1f ps at its worst load" $net_name [dict get $clock_nets $net_name]]
  if {$driver eq ""} {
    note "clock net $net_name has no driver inside the block: not changed"
    continue
  }
  set master [[$driver getMaster] getName]
  # Only a leaf, whose loads are registers, clock gates, macros or the tree's
  # dummy loads (buffers and inverters whose output has no net), is split; a
  # net of the trunk, which drives buffers, keeps its loads.
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set leaf 0
      }
    }
  }
  if {$leaf && $loads >= 2 && [string match BUF* $master] && [split_leaf $net_name]} {
    dict set clock_changed $net_name 1
  } else {
    set stronger [stronger $master]
    if {$stronger eq ""} {
      note "clock net $net_name: its driver [$driver getName] ($master) has no stronger cell: not changed"
      continue
    }
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $stronger] 0]
    note "clock net $net_name: driver [$driver getName] sized from $master to $stronger"
    if {!$leaf} {
      lappend clock_trunk_sized $net_name
    }
  }
}

# core skew at the first corner, by flavour swaps (clock_skew.tcl)
set skew_swaps [balance_skew clk [lindex $corners 0] $::env(ECO_SKEW_TARGET_PS) $::env(ECO_MACRO_LEAD_PS) \
  $::env(ECO_MACRO_GUARD_PS) $::env(ECO_SKEW_TRIES)]
foreach corner [lrange $corners 1 end] {
  note [skew_line clk $corner]
}

# A net of the trunk whose far loads lie beyond the split reach, while others
# stand near its driver, is held up by its wire: on run r11 clknet_leaf_1_clk
# drove three loads within 3 um of its buffer and the macro clock buffer
# macro_clock_buffer_1 137 um away, which had 117.3 ps at TT after its driver
# was sized. A repeater (ECO_CLOCK_REPEATER), placed halfway to the far
# loads, takes them. It is made once the global router tracks changes, so that its output
# net gets a global route on the trunk layers: on run r11, made before, that
# net had only a guide over its pins on M1 to M4, and its 71.3 um on M2 and
# M4 took the trunk share to 94.39%. The skew balance and the repairs above
# time the net as it was; the second pass of this stage (backend.mk) times
# the repeater on its routed wires. Placed before the skew balance, its
# unextracted wires showed the macro 65 ps ahead of the register mean and
# FF hold fell to -11.8 ps (ff395d9); placed after it but before the hold
# repair, the repair timed its nets without wires and left FF hold at -5.3 ps
# on the macro's address inputs (run r11).
proc make_clock_repeaters {} {
  set block [ord::get_db_block]
  set made {}
  foreach net_name $::clock_trunk_sized {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set far [far_clock_loads $net $driver]
    if {![llength $far]} {
      continue
    }
    set master $::env(ECO_CLOCK_REPEATER)
    set index [incr ::clock_repeaters]
    set copy eco_clock_repeater_$index
    lassign [centroid $far] fx fy
    set box [$driver getBBox]
    set dbu [$block getDefUnits]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {($dx + $fx) / 2}]
    set y [expr {($dy + $fy) / 2}]
    insert_buffer -net $net_name -load_pins $far -buffer_cell $master \
      -location [list $x $y] -buffer_name $copy -net_name eco_clock_repeater_net_$index
    # insert_buffer appends a number to the names given (run r11:
    # eco_clock_repeater_129801), so the repeater is found as the new driver
    # of a far load.
    set output [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput]
    if {$output eq "NULL" || [dict exists $::before [[$output getInst] getName]]} {
      error "no repeater drives [get_full_name [lindex $far 0]] after insert_buffer"
    }
    set inst [$output getInst]
    [[$inst getFirstOutput] getNet] setSigType CLOCK
    lappend made [$inst getName]
    note [format "clock net %s: %d far loads (%s) moved to the repeater %s (%s) at (%.2f, %.2f) um, output net %s" \
      $net_name [llength $far] [join [lmap pin $far {get_full_name $pin}] " "] [$inst getName] $master $x $y \
      [[[$inst getFirstOutput] getNet] getName]]
  }
  return $made
}

# slew misses on data nets
# A net whose far loads miss while its driver's own slew is low is held up by
# its wire, not by its driver: on run r6 the ECO sized place10139 (BUFx10 to
# BUFx12, 78 loads over 23 by 21 um; at SS 69 ps at its output and 303 ps at
# its far loads, at FF 320.0 ps), its net was routed again, and the far loads
# rose to 324.7 ps at SS while the path through it lost 52 ps (trial t20,
# runs/r7-eco.rst). Such a net's
# loads over the ECO's slew target, ECO_SLEW_TARGET_PCT of the limit, move to
# a buffer placed amid them. A net held up by its driver gets a stronger
# driver; a driver that cannot be sized up, a flop for one, gets a buffer amid
# all its loads. Each driver's figures and what was done are in the summary.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}


set buffered {}
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach {name limit} [slew_misses_limits] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $limit
    }
  }
  set sized 0
  set inserted 0
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set cell [get_cells -of_objects $driver]
    set net [get_nets -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    set target [expr {[dict get $drivers $name] * $::env(ECO_SLEW_TARGET_PCT) / 100.0}]
    set driver_slew [pin_slew $driver]
    set worst 0.0
    set far {}
    foreach load $loads {
      set slew [pin_slew $load]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        lappend far $load
      }
    }
    set text [format "slew round %d: driver %s (%s, %d loads) %.1f ps, worst load %.1f ps, %d loads over %.1f ps:" \
      $round $name [get_property $cell ref_name] [llength $loads] $driver_slew $worst [llength $far] $target]
    if {[dict exists $buffered $name]} {
      note "$text buffered in an earlier round, not changed"
      continue
    }
    if {[llength $loads] >= 4 && [llength $far] < [llength $loads] && $worst > 2 * $driver_slew} {
      set buffer eco_slew_${round}_[dict size $buffered]
      insert_buffer -net [get_full_name $net] -load_pins $far -buffer_cell $::env(ECO_SLEW_BUFFER) \
        -location [centroid $far] -buffer_name $buffer
      dict set buffered $name 1
      incr inserted
      note "$text wire held, its [llength $far] far loads moved to $buffer"
      continue
    }
    set master [stronger [get_property $cell ref_name]]
    if {$master ne ""} {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      incr sized
      note "$text sized to $master"
      continue
    }
    set buffer eco_slew_${round}_[dict size $buffered]
    insert_buffer -net [get_full_name $net] -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -location [centroid $loads] -buffer_name $buffer
    dict set buffered $name 1
    incr inserted
    note "$text no stronger cell, all loads moved to $buffer"
  }
  note "slew round $round: [dict size $drivers] drivers behind misses, $sized sized up, $inserted buffered"
  if {!$sized && !$inserted} {
    break
  }
}

# setup and hold at every corner, ports included
# A pin swap keeps the instance, so its nets keep their wires on the swapped
# pins (run r11: the inputs of the NAND2x2 _130575_, three shorts on M1 that
# the route's first round left and its second mended).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
repair_hold $::env(ECO_HOLD_MARGIN_PS)

# Only new and resized cells may move: every other cell is locked while they
# are legalized, so that no untouched net loses a pin under its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# The repairs run without a global route in the session, which resizer
# cannot rebuild from the database (RSZ-0074). The global router starts
# tracking here, and each changed instance is placed again where it stands,
# so that the router takes its nets as changed.
global_route -start_incremental
foreach name [make_clock_repeaters] {
  dict set changed $name 1
}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  $inst setLocation {*}[$inst getLocation]
}
detailed_placement
check_placement -verbose
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# nets of every new, resized or moved instance lose their wires
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set was [dict get $before $name]
  if {[lreplace $was 0 0 [footprint [lindex $was 0]]] ne [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]} {
    if {![dict exists $changed $name]} {
      incr moved
    }
    dict set changed $name 1
  }
}
if {$moved} {
  error "$moved locked instances moved in legalization"
}
set reroute {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name $drc_nets {
  dict set reroute $name 1
}
# clock leaves that gave loads to a copy of their buffer
foreach name [dict keys $clock_changed] {
  dict set reroute $name 1
}

# A pin beside the changes can lose its access point, and the router then
# stops with DRT-1231 on a net that was not touched. Routing again the other
# nets of every instance on a touched net (1,798 more nets on run e1) did not
# prevent it, so eco_route.sh routes again, with the wires of the nets that
# the router names taken up too.
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
lassign [lift_trunk_guides] nets runs length
note [format "trunk guides lifted to the trunk layers: %d runs on %d nets, %.1f um" $runs $nets $length]

# The router routes every net that has a guide, and the database keeps the
# guides of the first global route. With them, its first pass on run x1
# routed all 93,917 nets again over their own wires and stood at 1,427,274
# violations. Only the nets to be routed keep their guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $reroute [$net getName]] && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}

set unguided 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr guided
    } else {
      incr unguided
    }
  }
}
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr flavours
  }
}
note "instances new or resized: [dict size $changed]; cells [expr {[llength [$block getInsts]] - $cells_before}] more; flavour swaps, wires kept: $flavours"
note "nets whose wires were taken up: $destroyed of [dict size $reroute]; unrouted nets with guides $guided, without $unguided; guides cleared on $cleared routed nets"
# Nets that the resizer made before the global router started tracking get
# no route from it, so each gets a guide over its pins on M1 to M4.
set boxed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  guide_over_pins $net
  incr boxed
}
if {$boxed != $unguided} {
  error "[expr {$unguided - $boxed}] unrouted nets have no guide"
}
note "nets given a guide over their pins: $boxed"

# The router runs in a session of its own (eco_route.tcl): with the extracted
# parasitics of three corners held here, it passed 41 GB on run x1.
write_stage 10_eco_place
