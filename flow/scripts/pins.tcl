source [file join [file dirname [info script]] load.tcl]

read_stage 3_macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set tech [[ord::get_db] getTech]

# ports in the order given, every bus from bit 0 up
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -command by_bit $matched]
  }
  return $names
}

proc by_bit {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Pins of a group sit at a fixed pitch, centred on a point of an edge, each on
# a track of its layer. The first name is at the west or south end.
proc place_group {names edge layer_name pitch centre} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$edge eq "south" || $edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($::dbu)}]
  set step [expr {round($pitch / $track_pitch)}]
  set origin [expr {[lindex $tracks 0] / double($::dbu)}]
  set span [expr {([llength $names] - 1) * $step * $track_pitch}]
  set first [expr {round(($centre - $span / 2.0 - $origin) / $track_pitch)}]
  set depth [expr {2 * [$layer getWidth] / double($::dbu) * 4}]
  set size [list [expr {[$layer getWidth] / double($::dbu)}] $depth]
  if {$edge eq "west" || $edge eq "east"} {
    set size [lreverse $size]
  }
  set index 0
  foreach name $names {
    set at [expr {$origin + ($first + $index * $step) * $track_pitch}]
    switch $edge {
      south { set location [list $at 0] }
      north { set location [list $at $::height] }
      west  { set location [list 0 $at] }
      east  { set location [list $::width $at] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [list [expr {$origin + $first * $track_pitch}] [expr {$origin + $first * $track_pitch + $span}]]
}

# memory ports, south, under each lane
set column $::env(FLOOR_FT_COLUMN_UM)
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set slice [expr {([$core dx] / double($dbu) - 2 * $column) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [ports \
    mem_row${lane}_req_valid mem_row${lane}_req_ready mem_row${lane}_req_tag* mem_row${lane}_req_addr* \
    mem_row${lane}_rsp_valid mem_row${lane}_rsp_ready mem_row${lane}_rsp_tag* mem_row${lane}_rsp_data* \
    mem_col${lane}_req_valid mem_col${lane}_req_ready mem_col${lane}_req_tag* mem_col${lane}_req_addr* \
    mem_col${lane}_rsp_valid mem_col${lane}_rsp_ready mem_col${lane}_rsp_tag* mem_col${lane}_rsp_data*]
  set centre [expr {$core_x1 + $column + ($lane + 0.5) * $slice}]
  set span [place_group $names south $::env(PIN_SOUTH_LAYER) $::env(PIN_SOUTH_PITCH_UM) $centre]
  puts [format "lane %d: %d pins from %.3f to %.3f um" $lane [llength $names] {*}$span]
}

# north: streams about the clock at the centre, control to the east, test to the west
set query [ports s_query_tvalid s_query_tready s_query_tdata*]
set path [ports m_path_tvalid m_path_tready m_path_tlast m_path_tkeep* m_path_tdata*]
set pitch $::env(PIN_NORTH_PITCH_UM)
set layer $::env(PIN_NORTH_LAYER)
set names [concat $query [ports rst_n clk] $path]
set clock_index [lsearch $names clk]
set centre [expr {$width / 2.0 + (([llength $names] - 1) / 2.0 - $clock_index) * $pitch}]
place_group $names north $layer $pitch $centre
place_group [ports axil_rst_n axil_clk s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*] north $layer $pitch [expr {0.75 * $width}]
place_group [ports scan_en test_mode scan_in* scan_out*] north $layer $pitch [expr {0.25 * $width}]

# feedthrough, bit i of both buses at one height
set names_in [ports ft_in*]
set names_out [ports ft_out*]
set span_in [place_group $names_in west $::env(PIN_SIDE_LAYER) $::env(PIN_SIDE_PITCH_UM) [expr {$height / 2.0}]]
set span_out [place_group $names_out east $::env(PIN_SIDE_LAYER) $::env(PIN_SIDE_PITCH_UM) [expr {$height / 2.0}]]
puts [format "feedthrough: %d pins from %.3f to %.3f um" [llength $names_in] {*}$span_in]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins are not placed"
}

write_stage 4_pins
