# Slew at the clock pins, as sign-off judges it: every clock pin to 60 ps at
# TT (clock_slew_ps of 'signoff help limits' for this kit, at the typical
# corner). Read by the ECO stage, which repairs against it, and by its
# report after the change.
set clock_slew_corner TT
set clock_slew_limit_ps 60

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\s+(-?[0-9.]+):(-?[0-9.]+)\s+v\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> - rise - fall]} {
    error "the slew of [get_full_name $pin] could not be read: $text"
  }
  return [expr {max($rise, $fall)}]
}

# every input pin on a clock net: a list of {pin net slew}
proc clock_pin_slews {corner} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend slews [list $name [$net getName] [pin_slew [get_pins $name] $corner]]
    }
  }
  if {![llength $slews]} {
    error "no clock pin found to read its slew"
  }
  return $slews
}

# clock nets with a load over the limit: net name -> worst slew
proc clock_slew_nets {corner limit} {
  set nets {}
  foreach entry [clock_pin_slews $corner] {
    lassign $entry - net slew
    if {$slew > $limit && (![dict exists $nets $net] || $slew > [dict get $nets $net])} {
      dict set nets $net $slew
    }
  }
  return $nets
}

# one line for a report: pins over the limit, and the worst pin
proc clock_slew_line {corner limit} {
  set slews [clock_pin_slews $corner]
  set over 0
  set worst ""
  foreach entry $slews {
    lassign $entry pin - slew
    if {$slew > $limit} {
      incr over
    }
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $pin $slew]
    }
  }
  return [format "clock slew at %s: %d of %d clock pins over %g ps, worst %.1f ps at %s" \
    $corner $over [llength $slews] $limit [lindex $worst 1] [string map {\\ ""} [lindex $worst 0]]]
}
