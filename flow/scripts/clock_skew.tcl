# Core skew on extracted wires, balanced by flavour swaps of clock drivers.
#
# The tree stage balances the registers' clock arrivals on placement
# parasitics. On run r7 the registers then moved by -24 to +11 ps from their
# mean once the routed wires were extracted, and the core skew at SS rose from
# 74.9 ps after the tree to 89.6 ps at sign-off, over the limit of 80 ps. The
# ECO stage reads the extracted wires, so it balances there.
#
# An LVT clock buffer or clock gate is swapped for its SLVT twin, whose cell
# has the same size, pins and wiring shapes: only its threshold-voltage layer
# differs, so no wire is taken up. The swap makes every register below the
# driver earlier. Only the kit's LVT and SLVT cells are read, so drivers can
# be made faster, never slower; balance_skew says how the swaps are chosen.

proc flavour_twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem old] || $old eq $flavour} {
    return ""
  }
  set cells [get_lib_cells -quiet ${stem}$flavour]
  if {![llength $cells]} {
    return ""
  }
  return ${stem}$flavour
}

# a master's name without its flavour: cells with equal footprints
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
  return $name
}

proc swap_master {inst_name master} {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master] 0]
}

# The clock tree of one port: for each sink pin (instance/pin) its kind
# (register or macro) and the drivers on its clock path, root first.
proc clock_paths {port} {
  set block [ord::get_db_block]
  set paths {}
  set frontier [list [list [[$block findBTerm $port] getNet] {}]]
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier end] net drivers
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[clock_tree_cell $inst] && $pin in {A CLK}} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [concat $drivers [list [$inst getName]]]]
        }
      } else {
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        dict set paths [$inst getName]/$pin [list $kind $drivers]
      }
    }
  }
  return $paths
}

# The clock paths of a pin are read from the search, which is brought up to
# date (sta::find_timing) before each batch of reads: after a swap too.
proc late_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set value [lindex [clock_arrival $pin $corner] 0]
  if {$value eq ""} {
    error "no clock arrival at $pin_name at $corner"
  }
  return $value
}

# figures of a set of arrivals: skew, earliest and latest register, register
# mean, earliest and latest macro offset from the mean, latest macro pin
proc skew_figures {arrivals kinds} {
  set low ""
  set high ""
  set sum 0.0
  set count 0
  dict for {pin time} $arrivals {
    if {[dict get $kinds $pin] ne "register"} {
      continue
    }
    if {$low eq "" || $time < [lindex $low 1]} {
      set low [list $pin $time]
    }
    if {$high eq "" || $time > [lindex $high 1]} {
      set high [list $pin $time]
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set first ""
  set last ""
  set late ""
  dict for {pin time} $arrivals {
    if {[dict get $kinds $pin] ne "macro"} {
      continue
    }
    set offset [expr {$time - $mean}]
    if {$first eq "" || $offset < $first} {
      set first $offset
    }
    if {$last eq "" || $offset > $last} {
      set last $offset
      set late $pin
    }
  }
  return [list [expr {[lindex $high 1] - [lindex $low 1]}] [lindex $low 0] [lindex $high 0] $mean $first $last $late]
}

# The SLVT twin of a driver, timed: its sinks' arrivals are read again into
# the caller's arrivals. Returns the master it had, or "" if it has no twin.
proc swap_timed {driver corner below_name arrivals_name} {
  upvar $below_name below $arrivals_name arrivals
  set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
  set twin [flavour_twin $master SL]
  if {$twin eq ""} {
    return ""
  }
  swap_master $driver $twin
  sta::find_timing
  foreach pin [dict get $below $driver] {
    dict set arrivals $pin [late_arrival $pin $corner]
  }
  return $master
}

# Balances the core skew at one corner down to target_ps, with at most
# `rounds` swaps tried. Each round takes the latest register and tries the
# drivers on its clock path from the top down, skipping those above the
# earliest register. A swap stands if the core skew does not grow, so that
# several late leaves can be made earlier one after the other, and if the
# macros stay in their window; when it leaves the latest macro later than
# guard_ps before the register mean, the drivers that clock only macros are
# swapped first, latest macro first, and if that does not bring the macros
# back every swap of the round is undone. Returns the swapped drivers.
proc balance_skew {port corner target_ps lead_ps guard_ps rounds} {
  set paths [clock_paths $port]
  set kinds {}
  set below {}
  dict for {pin entry} $paths {
    lassign $entry kind drivers
    dict set kinds $pin $kind
    foreach driver $drivers {
      dict lappend below $driver $pin
    }
  }
  # drivers that clock only macros
  set macro_only {}
  dict for {driver pins} $below {
    set only 1
    foreach pin $pins {
      if {[dict get $kinds $pin] ne "macro"} {
        set only 0
        break
      }
    }
    if {$only} {
      dict set macro_only $driver 1
    }
  }
  set arrivals {}
  sta::find_timing
  foreach pin [dict keys $paths] {
    dict set arrivals $pin [late_arrival $pin $corner]
  }
  lassign [skew_figures $arrivals $kinds] skew low high mean first last late
  note [format "core skew at %s on extracted wires: %.1f ps (%s %.1f to %s %.1f ps), macros %+.1f to %+.1f ps from the register mean" \
    $corner $skew $low [dict get $arrivals $low] $high [dict get $arrivals $high] $first $last]
  set allowed [expr {max(-$guard_ps, $last)}]
  set swapped {}
  set tried {}
  set trials 0
  while {$skew > $target_ps && $trials < $rounds} {
    set done 0
    foreach driver [lindex [dict get $paths $high] 1] {
      if {[dict exists $tried $driver] || [dict exists $macro_only $driver] || $low in [dict get $below $driver]} {
        continue
      }
      dict set tried $driver 1
      set new $arrivals
      set master [swap_timed $driver $corner below new]
      if {$master eq ""} {
        continue
      }
      incr trials
      set round [list [list $driver $master]]
      lassign [skew_figures $new $kinds] new_skew new_low new_high new_mean new_first new_last new_late
      # the latest macros, by their own drivers
      while {$new_skew <= $skew + 0.01 && $new_last > $allowed} {
        set pulled 0
        foreach macro_driver [lreverse [lindex [dict get $paths $new_late] 1]] {
          if {![dict exists $macro_only $macro_driver] || [dict exists $tried $macro_driver]} {
            continue
          }
          dict set tried $macro_driver 1
          set macro_master [swap_timed $macro_driver $corner below new]
          if {$macro_master ne ""} {
            lappend round [list $macro_driver $macro_master]
            set pulled 1
            break
          }
        }
        if {!$pulled} {
          break
        }
        lassign [skew_figures $new $kinds] new_skew new_low new_high new_mean new_first new_last new_late
      }
      if {$new_skew <= $skew + 0.01 && $new_last <= $allowed && $new_first >= min(-$lead_ps, $first)} {
        foreach item $round {
          lassign $item name was
          set cell [[[ord::get_db_block] findInst $name] getMaster]
          note [format "skew round %d: %s (%s, %d sinks) to %s" $trials $name $was [llength [dict get $below $name]] [$cell getName]]
          lappend swapped $name
        }
        note [format "skew round %d: core skew %.1f to %.1f ps, latest register %s, macros %+.1f to %+.1f ps" \
          $trials $skew $new_skew $new_high $new_first $new_last]
        set arrivals $new
        lassign [list $new_skew $new_low $new_high $new_mean $new_first $new_last $new_late] skew low high mean first last late
        set done 1
        break
      }
      foreach item [lreverse $round] {
        swap_master {*}$item
      }
      # the macro drivers of an undone round may be tried again
      foreach item [lrange $round 1 end] {
        dict unset tried [lindex $item 0]
      }
    }
    if {!$done} {
      note "skew: no driver on the clock path of the latest register $high is left to swap"
      break
    }
  }
  # every arrival again, after all swaps
  sta::find_timing
  foreach pin [dict keys $paths] {
    dict set arrivals $pin [late_arrival $pin $corner]
  }
  lassign [skew_figures $arrivals $kinds] skew low high mean first last late
  note [format "core skew at %s after %d swaps in %d rounds: %.1f ps (%s %.1f to %s %.1f ps), macros %+.1f to %+.1f ps from the register mean" \
    $corner [llength $swapped] $trials $skew $low [dict get $arrivals $low] $high [dict get $arrivals $high] $first $last]
  return $swapped
}

# core skew and macro offsets at a corner, for the summary
proc skew_line {port corner} {
  set paths [clock_paths $port]
  set kinds {}
  set arrivals {}
  sta::find_timing
  dict for {pin entry} $paths {
    dict set kinds $pin [lindex $entry 0]
    dict set arrivals $pin [late_arrival $pin $corner]
  }
  lassign [skew_figures $arrivals $kinds] skew low high mean first last late
  return [format "core skew at %s: %.1f ps (%s %.1f to %s %.1f ps), macros %+.1f to %+.1f ps from the register mean" \
    $corner $skew $low [dict get $arrivals $low] $high [dict get $arrivals $high] $first $last]
}
