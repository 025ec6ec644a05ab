# One line for each port, edge of the data and analysis: the worst path's
# clock, arrival, required time and slack at the port, whether a path
# exception governs it, and an output's load. Clock ports get a line of their
# own, constant and untimed ports a word.
proc write_port_timing {file header} {
  set out [open $file w]
  puts $out "# port direction edge analysis clock arrival required slack exception load, in ps and fF"
  foreach line $header {
    puts $out $line
  }
  set sources {}
  foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
      dict set sources [get_full_name $source] 1
    }
    puts $out "clock [get_name $clock] [get_property $clock period] [join $ports]"
  }
  sta::find_requireds
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[dict exists $sources $name]} {
      continue
    }
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      puts $out "$name constant"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      puts $out "$name untimed"
      continue
    }
    set direction [get_property $port direction]
    set load 0
    if {$direction eq "output"} {
      set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    }
    foreach edge {rise fall} {
      foreach analysis {max min} {
        set worst {}
        set paths [$vertex path_iterator $edge $analysis]
        while {[$paths has_next]} {
          set path [$paths next]
          set slack [$path slack]
          if {abs($slack) < 1e-6 && ($worst eq {} || $slack < [lindex $worst 2])} {
            set worst [list [$path arrival] [$path required] $slack [$path tag]]
          }
        }
        $paths finish
        if {$worst ne {}} {
          lassign $worst arrival required slack tag
          regexp {^\S+ \S+ \S+ (\S+)} $tag -> clock
          set exception [regexp {PathDelay|FalsePath|MultiCycle} $tag]
          puts $out [format "%s %s %s %s %s %.3f %.3f %.3f %d %.3f" $name $direction $edge $analysis $clock \
            [expr {$arrival * 1e12}] [expr {$required * 1e12}] [expr {$slack * 1e12}] $exception $load]
        }
      }
    }
  }
  close $out
}
