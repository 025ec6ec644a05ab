source [file join [file dirname [info script]] load.tcl]

read_stage 4_pins
set_parasitics
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The vias from M5 to M8 land on the free M7 tracks inside each M5 strap. A
# strap of 0.216 um covers the tracks on either side of its centre, so the
# first strap of a pair is centred on track 2 of a group of four and the second
# on track 0 of the next group but one. Both then take stacks on two free
# tracks. The pitch is a whole number of groups.
set m7_pitch 0.064
set m7_offset 0.016
set group [expr {$::env(FLOOR_RESERVED_STRIDE) * $m7_pitch}]
set m5_width $::env(PDN_M5_WIDTH_UM)
set m5_pitch [expr {round($::env(PDN_M5_PITCH_UM) / $group) * $group}]
set m5_first [expr {$m7_offset + 10 * $group + 2 * $m7_pitch}]
set m5_spacing [expr {6 * $m7_pitch - $m5_width}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set core_x1 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_first - $core_x1}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH_UM) -spacing $::env(PDN_M8_WIDTH_UM) \
  -pitch $::env(PDN_M8_PITCH_UM) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH_UM) -spacing $::env(PDN_M9_WIDTH_UM) \
  -pitch $::env(PDN_M9_PITCH_UM) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts keep the M3 and M4 landings under the wide M5 straps as
# narrow as those of run x1's 0.12 um straps, because M3 is the cells' main
# pin-access layer. These stacks carry a few microamperes each.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
# wider via arrays between M8 and M9 break the cut spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 supply pins join the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M5 to M8
# Each crossing of an M5 and an M8 strap of one net gets single-cut stacks on
# the free M7 tracks inside the M5 strap, two tracks apart, and on every other
# M6 track inside the M8 strap. M6 and M7 carry nothing else of the grid, so
# every reserved track stays clear. A strap that crosses M8 of its net without
# a stack stops the stage, and so does a strap of minimum width, which pdngen
# adds only where rows remain between macros.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_origin [lindex $m7_tracks 0]
set m7_step [expr {[lindex $m7_tracks 1] - $m7_origin}]
set stride $::env(FLOOR_RESERVED_STRIDE)
set enclosure [expr {int(0.012 * $dbu)}]
set stacks 0
set crossings 0
set unjoined 0
set thin 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5_boxes {}
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M5 { lappend m5_boxes $box }
        M8 { lappend m8_boxes $box }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap $m5_boxes {
    if {[$strap getDX] < int($m5_width * $dbu)} {
      incr thin
      continue
    }
    set columns {}
    set first [expr {int(ceil(([$strap xMin] + $enclosure - $m7_origin) / double($m7_step)))}]
    set last [expr {int(floor(([$strap xMax] - $enclosure - $m7_origin) / double($m7_step)))}]
    for {set i $first} {$i <= $last} {incr i} {
      if {$i % $stride != 0 && ([llength $columns] == 0 || $i - [lindex $columns end] >= 2)} {
        lappend columns $i
      }
    }
    foreach beam $m8_boxes {
      if {[$beam xMax] < [$strap xMin] || [$beam xMin] > [$strap xMax] ||
          [$beam yMax] < [$strap yMin] || [$beam yMin] > [$strap yMax]} {
        continue
      }
      incr crossings
      set low [expr {max([$beam yMin], [$strap yMin]) + int(0.03 * $dbu)}]
      set high [expr {min([$beam yMax], [$strap yMax]) - int(0.03 * $dbu)}]
      set placed 0
      foreach column $columns {
        set x [expr {$m7_origin + $column * $m7_step}]
        if {$x < [$beam xMin] || $x > [$beam xMax]} {
          continue
        }
        for {set i 1} {$i < [llength $m6_tracks]} {incr i 2} {
          set y [lindex $m6_tracks $i]
          if {$i % $stride == 0 || $y < $low || $y > $high} {
            continue
          }
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr stacks
          incr placed
        }
      }
      if {!$placed} {
        incr unjoined
        puts "no stack where the $net_name M5 strap at x [expr {[$strap xMin] / double($dbu)}] to [expr {[$strap xMax] / double($dbu)}] um crosses M8 at y [expr {[$beam yMin] / double($dbu)}] um"
      }
    }
  }
}
puts "added $stacks via stacks from M5 to M8 at $crossings crossings"
if {$unjoined} {
  error "$unjoined crossings of M5 and M8 have no via stack"
}
if {$thin} {
  error "$thin M5 straps of minimum width, which pdngen adds in a channel with rows between macros"
}

write_stage 5_pdn
