# trunk guides below the trunk layers
# The global router leaves a few runs of trunk nets below M6 although the
# clock layer range holds every other one there: delaynet_4_clk, which joins
# three leaves up to 130 um apart, had 230 um of M4 and M5 guides on run r2's
# first global route (trial t9), 170 um on a trial tree with other clusters
# (t13), and its route kept them (231.9 um below M6, 28% of r2's trunk wire
# below M6). M6 and M7 were free there (23% and 4% used, no supply strap,
# only the reserved tracks). Each such run longer than two gcells moves to the
# trunk layer of its direction, and the gcells at its ends get a guide on
# every layer between, so that the guide stays joined to its pins.
proc lift_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [split $::env(CTS_TRUNK_LAYERS) -] low_name high_name
  set lowest [[$tech findLayer $low_name] getRoutingLevel]
  set highest [[$tech findLayer $high_name] getRoutingLevel]
  set by_level {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set by_level [$layer getRoutingLevel] $layer
    }
  }
  set trunk_of {}
  for {set level $lowest} {$level <= $highest} {incr level} {
    set layer [dict get $by_level $level]
    dict set trunk_of [$layer getDirection] $layer
  }
  set grid [lrange [[$block getGCellGrid] getGridX] 0 1]
  set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set nets 0
  set runs 0
  set length 0
  foreach port {clk axil_clk} {
    dict for {net loads} [clock_nets $port] {
      set trunk 1
      foreach iterm $loads {
        if {![clock_tree_cell [$iterm getInst]]} {
          set trunk 0
        }
      }
      if {!$trunk} {
        continue
      }
      set lifted 0
      foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        if {[$layer getRoutingLevel] >= $lowest || max($dx, $dy) <= 2 * $gcell} {
          continue
        }
        set direction [expr {$dx > $dy ? "HORIZONTAL" : "VERTICAL"}]
        set target [dict get $trunk_of $direction]
        odb::dbGuide_create $net $target $target $box 0
        if {$direction eq "HORIZONTAL"} {
          set ends [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $gcell}] [$box yMax]] \
            [list [expr {[$box xMax] - $gcell}] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          set ends [list [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $gcell}]] \
            [list [$box xMin] [expr {[$box yMax] - $gcell}] [$box xMax] [$box yMax]]]
        }
        foreach end $ends {
          for {set level [$layer getRoutingLevel]} {$level <= $highest} {incr level} {
            set via [dict get $by_level [expr {min($level + 1, $highest)}]]
            odb::dbGuide_create $net [dict get $by_level $level] $via [odb::new_Rect {*}$end] 0
          }
        }
        odb::dbGuide_destroy $guide
        incr runs
        set length [expr {$length + max($dx, $dy)}]
        set lifted 1
      }
      incr nets $lifted
    }
  }
  return [list $nets $runs [expr {$length / double([$block getDefUnits])}]]
}
