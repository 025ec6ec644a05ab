# scan chains by location
# The flops are cut into equal chains, first into vertical strips and then each
# strip into stacked cells, and each chain runs in a serpentine through its cell.
# clk flops come first in a chain; where axil_clk flops follow, a lockup latch on
# clk joins the two trees.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chains $::env(SCAN_CHAINS)

proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] || [[$other getMTerm] getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk axil_clk}} {
      error "[$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $x $y]
  }
}
set total [llength $flops]
puts "stitching $total scan flops into $chains chains"

# equal parts of a sorted list
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set i 0} {$i < $parts} {incr i} {
    set from [expr {$i * $count / $parts}]
    set to [expr {($i + 1) * $count / $parts - 1}]
    lappend result [lrange $items $from $to]
  }
  return $result
}

set strips_across [expr {int(sqrt($chains * 2))}]
while {$chains % $strips_across} {
  incr strips_across -1
}
set cells_up [expr {$chains / $strips_across}]
set parts {}
foreach strip [split_even [lsort -integer -index 2 $flops] $strips_across] {
  lappend parts {*}[split_even [lsort -integer -index 3 $strip] $cells_up]
}

# serpentine inside a part, in bands of five rows
set band [expr {int(5 * 0.27 * $dbu)}]
proc serpentine {part} {
  set keyed {}
  foreach flop $part {
    lassign $flop inst root x y
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set report [open $::build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lindex $parts $chain]
  set core_flops {}
  set control_flops {}
  foreach flop [serpentine $part] {
    if {[lindex $flop 1] eq "clk"} {
      lappend core_flops $flop
    } else {
      lappend control_flops $flop
    }
  }
  set ordered [concat $core_flops $control_flops]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set previous_flop ""
  foreach flop $ordered {
    lassign $flop inst root
    if {$previous_flop ne "" && $root ne [lindex $previous_flop 1]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_flop $flop
  }

  # the port leaves the tie net that it may share with other constants
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts $report [format "chain %2d: %5d flops, %d of them on axil_clk" $chain [llength $ordered] [llength $control_flops]]
}
puts $report "lockup latches $lockups"
close $report
