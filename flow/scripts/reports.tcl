# timing and cell reports of a stage, under reports/
set stage $::report_stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc unit_of {pin} {
  # the instance path of a pin, less its last two levels, names the unit
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[.*} $name {} name
    return "port $name"
  }
  set inst [get_full_name [$pin instance]]
  set parts [split $inst .]
  if {[llength $parts] <= 1} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

set out [open $build/reports/${stage}_timing.txt w]
puts $out [format "wns %.1f ps" [expr {1e12 * min(0, [sta::worst_slack_cmd max])}]]
puts $out [format "tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out [format "worst setup slack %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "worst hold slack %.1f ps (ideal clocks)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $out ""

# worst paths, grouped by the units at both ends
set groups {}
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0]
  }
  lassign [dict get $groups $key] worst paths
  dict set groups $key [list [expr {min($worst, $slack)}] [incr paths]]
  if {$count < 10} {
    puts $out [format "%8.1f ps  %s -> %s" $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  incr count
}
puts $out ""
puts $out "worst groups of the [format %d $count] worst endpoints"
set ranked {}
dict for {key value} $groups {
  lappend ranked [list {*}$value $key]
}
foreach row [lrange [lsort -real -index 0 $ranked] 0 9] {
  lassign $row worst paths key
  puts $out [format "%8.1f ps  %5d paths  %s" $worst $paths $key]
}
close $out

# cells
set counts [dict create]
set area 0.0
set std 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  incr std
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  switch -glob $name {
    SDFH* - DFF* { dict incr counts flop }
    DLL* { dict incr counts latch }
    ICG* { dict incr counts "clock gate" }
    BUF* - INV* - HB* { dict incr counts "buffer or inverter" }
    TIE* { dict incr counts tie }
    default { dict incr counts logic }
  }
}
set core [$block getCoreArea]
set out [open $build/reports/${stage}_cells.txt w]
puts $out "standard cells $std (taps aside)"
dict for {kind number} $counts {
  puts $out [format "  %-20s %d" $kind $number]
}
puts $out [format "slvt share %.1f%%" [expr {100.0 * $slvt / $std}]]
puts $out [format "cell area %.1f um2" $area]
close $out
