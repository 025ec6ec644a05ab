# Leaves of the small gated trees, rebuilt in clusters
#
# The tree builder clusters the sinks of a clock net only when the net has
# many of them: on run r4's tree the nets behind the clock gates of 64 to 150
# registers (row and column capture, column response, distributor, control)
# were built as H-trees down to leaves of about nine registers, in regions of
# 10 to 20 um a side. Those trees held 296 of the 662 leaves, and every leaf
# buffer's input is a pin of the clock trunk, which costs about 0.4 um of wire
# below M6 (trial t14 on r4's placement: 1,084 trunk pins, 296 leaves of 4 to
# 27 registers). Such a tree keeps its root buffer behind the gate; every
# buffer below the root goes, and the registers are split into clusters of at
# most CTS_CLUSTER_SIZE, each with one leaf buffer at its centre on the root's
# net. The stage's balancing, leaf sizing and repair run afterwards as before.

# Splits a list of {iterm x y} into count groups of near-equal size by
# recursive bisection along the wider side.
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc rebuild_gated_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set size $::env(CTS_CLUSTER_SIZE)
  set reach [expr {$::env(CTS_CLUSTER_DIAMETER_UM) * $dbu}]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  set trees 0
  set removed 0
  set added 0
  set leaves_before 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set top [[$gate findITerm GCLK] getNet]
    if {$top eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$top getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : ""}}] ""]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set top [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
      if {$top eq "NULL"} {
        continue
      }
    }
    # every net below the root, the tree cells on them and the registers
    set below [clock_nets_from $top 0]
    set cells {}
    set sinks {}
    set leaves 0
    set plain 1
    dict for {net loads} $below {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [clock_tree_cell $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set cells $inst 1
        }
      }
      if {[llength $loads]} {
        incr leaves
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [clock_tree_cell $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
          set plain 0
        }
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {!$plain || ![llength $sinks] || [llength $sinks] > 8 * $size} {
      continue
    }
    # only trees that the builder left with small leaves in a small region
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {([llength $sinks] + $size - 1) / $size}]
    if {$leaves <= $count || 2 * [llength $sinks] > $size * $leaves || $span > $reach} {
      continue
    }
    incr trees
    incr leaves_before $leaves
    foreach iterm [lmap sink $sinks {lindex $sink 0}] {
      $iterm disconnect
    }
    # cells first, so that each net is empty when it goes
    foreach inst [dict keys $cells] {
      odb::dbInst_destroy $inst
      incr removed
    }
    dict for {net loads} $below {
      if {$net ne $top} {
        odb::dbNet_destroy $net
      }
    }
    set index 0
    foreach group [split_sinks $sinks $count] {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
      set name "[$gate getName]_leaf_$index"
      set buffer [odb::dbInst_create $block $master gated_leaf_[incr ::gated_leaf_count]]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block gated_leaf_net_$::gated_leaf_count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $top
      [$buffer getFirstOutput] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      incr index
      incr added
    }
  }
  puts "gated trees rebuilt in clusters: $trees, $leaves_before leaves before and $added after, $removed tree cells removed"
}

set ::gated_leaf_count 0
