source [file join [file dirname [info script]] load.tcl]

read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# macros by lane and role
# A role is known by a wrapper's instance name inside the lane, and its master
# must be the one that the plan gives it.
set roles [list \
  row_state    fakeregfile_128x64 $::env(MACRO_ROW_STATE) \
  column_state fakeregfile_128x64 $::env(MACRO_COLUMN_STATE) \
  path_buffer  fakeregfile_128x64 $::env(MACRO_PATH_BUFFER) \
  cache_tag    fakeram7_256x34    $::env(MACRO_CACHE_TAG) \
  cache_data   fakeram_256x64     $::env(MACRO_CACHE_DATA)]
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp -indices $::env(MACRO_LANE_PATTERN) $name span] ||
      ![regexp $::env(MACRO_LANE_PATTERN) $name -> lane]} {
    error "macro $name belongs to no lane"
  }
  set path [split [string range $name [lindex $span 1]+1 end] .]
  set role ""
  foreach {candidate master words} $roles {
    foreach word $words {
      if {$word in $path} {
        if {[[$inst getMaster] getName] ne $master} {
          error "macro $name is a $candidate but not a $master"
        }
        set role $candidate
        set rank [lsearch $words $word]
      }
    }
  }
  if {$role eq ""} {
    error "macro $name has no role"
  }
  dict lappend lanes $lane $role [list $rank $inst]
}
if {[dict size $lanes] != 4} {
  error "expected four lanes of macros, found [dict size $lanes]"
}

# lane slices between the feedthrough columns
set column $::env(FLOOR_FT_COLUMN_UM)
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set slice [expr {($core_x2 - $core_x1 - 2 * $column) / 4.0}]
set channel $::env(MACRO_CHANNEL_UM)

# A row of macros is split about the lane's centre. Each side is pushed to the
# slice's outer edge, and macros west of the centre are mirrored so that every pin
# edge (the left edge in R0) faces the lane's logic in the middle. The outer macro
# of a side faces the back of the inner one across a channel of two halos, so
# no row and no cell lies between macros: cells there had the worst supply
# drop on run x1, and the pins are reached from M4 and M5. Positions snap to
# the M5 pitch away from the neighbour, so that each gap lies within 0.1 um
# above the channel and leaves no strip of rows.
proc place_row {lane west east y_of} {
  set left [expr {$::core_x1 + $::column + $lane * $::slice}]
  set right [expr {$left + $::slice}]
  set x [expr {$left + $::channel / 2.0}]
  foreach inst [lreverse $west] {
    set x [snap $x 0.048 ceil]
    place_macro -macro_name [$inst getName] -location [list $x [{*}$y_of $inst]] -orientation MY
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $::channel}]
  }
  set x [expr {$right - $::channel / 2.0}]
  foreach inst [lreverse $east] {
    set x [snap [expr {$x - [um [[$inst getMaster] getWidth]]}] 0.048 floor]
    place_macro -macro_name [$inst getName] -location [list $x [{*}$y_of $inst]] -orientation R0
    set x [expr {$x - $::channel}]
  }
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid + ($direction eq "ceil" ? -1e-6 : 1e-6)}]
  return [format %.3f [expr {[::tcl::mathfunc::$direction $steps] * $grid}]]
}

# rows start on the row grid and on the macros' pin tracks (M4 at 0.048 um)
proc south_y {inst} {
  return [snap [expr {$::core_y1 + $::env(MACRO_SOUTH_BAND_UM)}] 2.16 ceil]
}

proc north_y {inst} {
  set height [um [[$inst getMaster] getHeight]]
  return [snap [expr {$::core_y2 - $::env(MACRO_NORTH_BAND_UM) - $height}] 2.16 floor]
}

dict for {lane found} $lanes {
  set by_role {}
  foreach {role item} $found {
    dict lappend by_role $role $item
  }
  set counts {row_state 1 column_state 2 path_buffer 1 cache_tag 1 cache_data 1}
  dict for {role count} $counts {
    if {![dict exists $by_role $role] || [llength [dict get $by_role $role]] != $count} {
      error "lane $lane needs $count $role macros"
    }
    set ranked {}
    foreach item [lsort -integer -index 0 [dict get $by_role $role]] {
      lappend ranked [lindex $item 1]
    }
    dict set by_role $role $ranked
  }

  # state-store row above the port band
  place_row $lane [dict get $by_role row_state] [dict get $by_role column_state] south_y

  # cache row under the north band
  place_row $lane [list {*}[dict get $by_role cache_tag] {*}[dict get $by_role path_buffer]] \
    [dict get $by_role cache_data] north_y
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs and rows
# rows stop a halo short of every macro, and a tap starts each row that remains
set halo $::env(MACRO_HALO_UM)
tapcell \
  -distance $::env(FLOOR_TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {int($halo * $dbu)}]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

set report [open $build/reports/macros.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-60s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $report

write_stage 3_macros
