source [file join [file dirname [info script]] load.tcl]

# Liberty of the named corners (SS, TT or FF), LVT and SLVT. The macros have
# only a typical view, which the SDC derates by 10%, so each corner reads it.
proc read_corners {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT SLVT} {
      foreach file [list \
          AO_${vt}_${corner}_nldm_211120.lib.gz \
          OA_${vt}_${corner}_nldm_211120.lib.gz \
          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
          INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
          SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $::lib_dir/asap7sc7p5t_$file
      }
    }
    foreach macro $::env(SYNTH_MACROS) {
      read_liberty -corner $corner $::lib_dir/$macro.lib
    }
  }
}

proc read_backend_stage {name corners} {
  read_corners $corners
  read_db $::build/$name.odb
}

# The port budgets count from the registers' mean clock arrival once the tree
# is built, so the SDC is read with parasitics in place. They are estimated
# again after it, because a load set after them is timed without its wire.
proc read_built_constraints {parasitics} {
  set ::clock_tree_built 1
  estimate_parasitics $parasitics
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
}

# clock network
# Nets are traced from a clock port through buffers, inverters and clock gates.
# Any other load is a sink, and a net without sinks is part of the trunk.
proc clock_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc clock_nets {port {through_gates 1}} {
  return [clock_nets_from [[[ord::get_db_block] findBTerm $port] getNet] $through_gates]
}

proc clock_nets_from {start through_gates} {
  set found {}
  set frontier [list $start]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $found $net]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {[clock_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK} && ($through_gates || !$gate)} {
        lappend frontier [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    dict set found $net $sinks
  }
  return $found
}

# late and early clock arrival (ps) of a pin's rising edge at one corner
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach side {max min} {
    set value ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$value eq "" || ($side eq "max" ? $time > $value : $time < $value)} {
        set value $time
      }
    }
    $paths finish
    lappend result $value
  }
  return $result
}

# One line for each sink of a clock: port, corner, kind (register, macro, or
# other for a sink that is neither), pin, and the late and early arrival in ps.
# Clock gates are no sinks.
proc write_latencies {file ports corners} {
  set kinds {}
  foreach port $ports {
    dict for {net sinks} [clock_nets $port] {
      foreach iterm $sinks {
        dict set kinds $iterm [list $port [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]]
      }
    }
  }
  sta::worst_slack_cmd max
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $kinds $iterm] && [lindex [dict get $kinds $iterm] 1] eq "register"} {
      lappend pins $pin
    }
  }
  set seen {}
  foreach pin $pins {
    dict set seen [sta::sta_to_db_pin $pin] 1
  }
  dict for {iterm value} $kinds {
    if {[lindex $value 1] eq "macro" || ![dict exists $seen $iterm]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set out [open $file w]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [dict get $kinds $iterm] port kind
    if {$kind eq "register" && ![dict exists $seen $iterm]} {
      set kind other
    }
    foreach corner $corners {
      set times {}
      foreach time [clock_arrival $pin $corner] {
        lappend times [expr {$time eq "" ? "none" : [format %.2f $time]}]
      }
      puts $out "$port $corner $kind [get_full_name $pin] [join $times]"
    }
  }
  close $out
}

# setup and hold at every corner, appended to a stage's summary
proc report_corners {file label} {
  set out [open $file a]
  foreach name [sta::scenes] {
    set corner [sta::find_scene $name]
    puts $out [format "%-14s %s  setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $label $name \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  close $out
}

# hold repair for both modes
# Functional mode holds scan_en at 0, which leaves the path from each scan
# flop to the next untimed, so scan_en is freed for the repair and the shift
# paths get their hold buffers too. Its own setup paths belong to shift mode,
# whose period is 10 ns, and are kept out of the repair.
# The delay cells HB1xp67 to HB4xp67 are freed for this repair alone. HB4xp67
# gives 2.6 times the delay of BUFx2 in 1.4 times its area, so the port and
# macro inputs, which need 40 to 60 ps, take fewer cells.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $delay_cells
}
