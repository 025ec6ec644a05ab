yosys -import

# Run it with yosys -c from an empty folder, which receives its reports.
set repository [file normalize [file join [file dirname [info script]] .. ..]]

# settings
set settings [dict create FLOW_HOME $::env(FLOW_HOME)]
set in [open $repository/flow/settings.mk]
foreach line [split [read $in] \n] {
  if {![regexp {^(\w+)\s*:=\s*(.*?)\s*$} $line -> name value]} {
    continue
  }
  while {[regexp {\$\((\w+)\)} $value -> reference]} {
    set value [string map [list "\$($reference)" [dict get $settings $reference]] $value]
  }
  dict set settings $name $value
}
close $in

set in [open $repository/design.json]
set text [read $in]
close $in
if {![regexp {"top":\s*"([^"]+)"} $text -> top] || ![regexp {"files":\s*\[([^\]]*)\]} $text -> listed]} {
  error "design.json names no top or no files"
}
set files {}
foreach {- name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend files $repository/$name
}

set lib_dir [dict get $settings LIB_DIR]
set vt [dict get $settings SYNTH_VT]
set corner [dict get $settings SYNTH_CORNER]
set tag [expr {$vt eq "SLVT" ? "SL" : [string index $vt 0]}]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]

set dont_use {}
foreach pattern [dict get $settings SYNTH_DONT_USE] {
  lappend dont_use -dont_use $pattern
}

# libraries and RTL
set macros [dict get $settings SYNTH_MACROS]
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib $seq_lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}

read_slang --threads 1 --keep-hierarchy --top $top {*}$files
hierarchy -check -top $top

# synthesis as in synth.tcl, without flattening
synth -top $top -booth -run :fine
opt -fast -full
memory_map
opt -full

techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
chformal -remove
delete t:\$print

dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constraints [open abc.constr w]
puts $constraints "set_driving_cell [dict get $settings SYNTH_DRIVER]"
puts $constraints "set_load [dict get $settings SYNTH_LOAD_FF]"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set delay [dict get $settings SYNTH_DELAY_PS]
set script "+strash;dc2;&get,-n;&dch,-f;&nf,-D,$delay;&put;buffer;upsize,-D,$delay;dnsize,-D,$delay;stime,-p"
abc -script $script -constr abc.constr {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped
tee -q -o unit_stat.txt stat -top $top -liberty $seq_lib {*}$liberty_args

# cells of each instance
# Every instance is a module named <type>$<path>. A module's own cells are its
# kit cells, without the macros and the instances of other modules.
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

tee -q -o modules.txt select -list-mod A:blackbox %n
set in [open modules.txt]
set modules [lsearch -all -inline -not [split [string trim [read $in]] \n] ""]
close $in

set types [dict create]
set own [dict create]
set flops [dict create]
foreach module $modules {
  if {![regexp {^([^$]+)\$(.+)$} $module -> type path]} {
    set type $module
    set path $module
  }
  dict set types $path $type
  set children [count [list $module/t:rwe_*]]
  set held [count [lmap macro $macros {string cat $module/t: $macro}]]
  dict set own $path [expr {[count [list $module/t:*]] - $children - $held}]
  dict set flops $path [count [list $module/t:DFF* $module/t:SDF*]]
}

# units
# An instance belongs to the unit of its own type or of its nearest enclosing
# instance that has one, so clock gates and memory wrappers join their owner.
set unit_of {
  rwe_index_multiply   {index multiply}
  rwe_hash_round       {hash rounds}
  rwe_sampler          {rest of the sampler}
  rwe_row_stage        {row stage}
  rwe_tag_pool         {tag pools}
  rwe_request_slice    {request registers}
  rwe_response_capture {response capture}
  rwe_row_response     {response stages}
  rwe_column_response  {response stages}
  rwe_path_buffer      {path buffer}
  rwe_query_queue      {queue and walker count}
  rwe_walker_count     {queue and walker count}
  rwe_lane             {rest of the lane}
  rwe_distributor      {streams}
  rwe_packer           {streams}
  rwe_feedthrough      {feedthrough}
  rwe_axil_slave       {control}
  rwe_control_registers {control}
  rwe_core_control     {control}
  rwe_counters         {control}
  rwe_reset_sync       {control}
}
dict set unit_of $top {top level}
set order [list]
foreach {type unit} $unit_of {
  if {$unit ni $order} {
    lappend order $unit
  }
}

set unit_cells [dict create]
set unit_flops [dict create]
set unit_outside [dict create]
set type_cells [dict create]
set type_count [dict create]
foreach unit $order {
  dict set unit_cells $unit 0
  dict set unit_flops $unit 0
  dict set unit_outside $unit 0
}
dict for {path type} $types {
  set owner $path
  while {![dict exists $unit_of [dict get $types $owner]]} {
    if {![regexp {^(.+)\.[^.]+$} $owner -> owner] || ![dict exists $types $owner]} {
      error "$type at $path belongs to no unit"
    }
  }
  set unit [dict get $unit_of [dict get $types $owner]]
  dict incr unit_cells $unit [dict get $own $path]
  dict incr unit_flops $unit [dict get $flops $path]
  if {![regexp {^[^.]+\.u_lane\d+(\.|$)} $path]} {
    dict incr unit_outside $unit
  }
  dict incr type_cells $type [dict get $own $path]
  dict incr type_count $type
}

# report
set total 0
set total_flops 0
dict for {unit cells} $unit_cells {
  incr total $cells
  incr total_flops [dict get $unit_flops $unit]
}
set selection [list t:* t:rwe_* %d]
foreach macro $macros {
  lappend selection t:$macro %d
}
set kit_cells [count $selection]
if {$total != $kit_cells} {
  error "units hold $total cells, the design $kit_cells"
}
set lanes [llength [lsearch -all [dict values $types] rwe_lane]]
set out [open unit_cells.txt w]
puts $out [format "%-26s %8s %8s %8s %7s" unit cells "per lane" flops share]
foreach unit $order {
  set cells [dict get $unit_cells $unit]
  set per_lane ""
  if {![dict get $unit_outside $unit]} {
    set per_lane [format %.0f [expr {$cells / double($lanes)}]]
  }
  puts $out [format "%-26s %8d %8s %8d %6.1f%%" $unit $cells $per_lane [dict get $unit_flops $unit] [expr {100.0 * $cells / $total}]]
}
puts $out [format "%-26s %8d %8s %8d" total $total "" $total_flops]
puts $out ""
puts $out [format "%-26s %9s %8s" type instances cells]
foreach type [lsort [dict keys $type_cells]] {
  puts $out [format "%-26s %9d %8d" $type [dict get $type_count $type] [dict get $type_cells $type]]
}
close $out
