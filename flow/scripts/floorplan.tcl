source [file join [file dirname [info script]] load.tcl]

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# starting area
# Flops are counted at the size of their scan twins, and every padded cell with
# its two sites of padding, so that the core holds what placement will place.
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set padded 0
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_area [expr {[$site getWidth] * [$site getHeight] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_extra [expr {$scan_extra + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    incr padded
  } elseif {[string match ICG* $name] || $inputs >= 4} {
    incr padded
  }
}
set pad_area [expr {$padded * 2 * $::env(FLOOR_PAD_SITES) * $site_area}]
set total [expr {$cell_area + $scan_extra + $pad_area + $macro_area}]
set core_area [expr {$total / $::env(FLOOR_UTILIZATION)}]

# 2:1 outline on the row grid
# The core sits a margin inside the die. The outline is twice as wide as it is
# high, so the core height solves
# height * (aspect * height + (aspect - 1) * 2 * margin) = core area.
set row_height 0.270
set margin $::env(FLOOR_CORE_MARGIN_UM)
set aspect $::env(FLOOR_ASPECT)
set extra [expr {($aspect - 1) * 2 * $margin}]
set height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set height [expr {round($height / $row_height) * $row_height}]

# Copies of the block abut east to west, so the width is a whole number of
# reserved M7 groups. Otherwise every other copy's reserved tracks sit half a
# pitch off its neighbour's.
# The die never exceeds the specification's area: a row at a time comes off
# the height until it fits, and the starting utilization rises instead.
set group [expr {$::env(FLOOR_RESERVED_STRIDE) * 0.064}]
while 1 {
  set die_height [expr {$height + 2 * $margin}]
  set die_width [expr {floor($aspect * $die_height / $group + 1e-6) * $group}]
  if {$die_width * $die_height <= $::env(FLOOR_DIE_MAX_UM2)} {
    break
  }
  set height [expr {$height - $row_height}]
}
set width [expr {$die_width - 2 * $margin}]
set util [expr {100.0 * $total / ($width * $height)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "cells %.1f um2, scan flops +%.1f um2, padding %.1f um2 (%d cells), macros %.1f um2" \
  $cell_area $scan_extra $pad_area $padded $macro_area]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, %.0f um2, starting utilization %.2f%%" \
  $die_width $die_height $width $height [expr {$width * $height}] $util]
close $report

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# reserved tracks
# Every fourth track of M6 and M7 is kept for the chip's routing over the block.
# An obstruction covers each one end to end, so that the router stays off it.
set stride $::env(FLOOR_RESERVED_STRIDE)
set die [$block getDieArea]
foreach layer_name $::env(FLOOR_RESERVED_LAYERS) {
  set layer [[$db getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set count 0
  for {set i 0} {$i < [llength $positions]} {incr i $stride} {
    set at [lindex $positions $i]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$at - $half}] [$die xMax] [expr {$at + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$at - $half}] [$die yMin] [expr {$at + $half}] [$die yMax]
    }
    incr count
  }
  puts "reserved $count tracks on $layer_name"
}

write_stage 2_floorplan
