source [file join [file dirname [info script]] load.tcl]

# static drop of the grid on a placed or routed stage
# Liberty stays unread: with it loaded the solver's drops came out some forty
# times those of the same grid without it.
set stage $::env(IR_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Sheet resistance of M1 to M7 and cut resistance from the kit's wire
# parasitics (setRC.tcl gives kilohms per um at minimum width). M8 and M9
# have none there and take M7's sheet resistance.
set sheet {}
foreach {layer per_um} {M1 7.04175e-2 M2 4.62311e-2 M3 3.63251e-2 M4 2.03083e-2 M5 1.93005e-2 M6 1.18619e-2 M7 1.25311e-2} {
  set ohms [expr {1000.0 * $per_um * [[$tech findLayer $layer] getWidth] / double($dbu)}]
  [$tech findLayer $layer] setResistance $ohms
  dict set sheet $layer $ohms
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [dict get $sheet M7]
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# instance power
# Cells take their power in run x1's workload (tests/fixtures), by name, or
# else the mean of their master there, or else the mean per um2. Macros add
# the specification's figure to their Liberty power.
set fixture $::env(IR_POWER_FIXTURE)
set in [open "|gzip -dc $fixture"]
gets $in
set by_name {}
set by_master {}
set total 0.0
set area 0.0
while {[gets $in line] >= 0} {
  lassign [split $line \t] name master watts
  dict set by_name $name $watts
  dict lappend by_master $master $watts
}
close $in
dict for {master values} $by_master {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  dict set by_master $master [expr {$sum / [llength $values]}]
  set cell [[ord::get_db] findMaster $master]
  if {$cell ne "NULL"} {
    set total [expr {$total + $sum}]
    set area [expr {$area + [llength $values] * [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
  }
}
set density [expr {$total / $area}]
set macro_mw {}
foreach {master mw} $::env(IR_MACRO_MW) {
  dict set macro_mw $master $mw
}

set scene [sta::cmd_scene]
set counts {name 0 master 0 area 0}
set supplied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    set watts 0.0
  } elseif {[dict exists $by_name $name]} {
    set watts [dict get $by_name $name]
    dict incr counts name
  } elseif {[dict exists $by_master [$master getName]]} {
    set watts [dict get $by_master [$master getName]]
    dict incr counts master
  } else {
    set watts [expr {$density * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict incr counts area
  }
  if {[dict exists $macro_mw [$master getName]]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw [$master getName]]}]
  }
  psm::set_inst_power $inst $scene $watts
  set supplied [expr {$supplied + $watts}]
}

# solve each rail from its M9 pins
set volts $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report $build/reports/ir_$stage.txt
set out [open $report w]
puts $out [format "stage %s: %.2f mW in %d instances (by name %d, by master %d, by area %d)" $stage \
  [expr {1e3 * $supplied}] [llength [$block getInsts]] [dict get $counts name] [dict get $counts master] [dict get $counts area]]
foreach net {VDD VSS} {
  set file $build/reports/ir_${stage}_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set in [open $file]
  gets $in
  set worst 0.0
  set where {}
  set over 0
  set nodes 0
  set limit [expr {$::env(IR_DROP_MAX) * $volts}]
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst - layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    incr nodes
    if {$drop > $limit} {
      incr over
    }
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $layer $x $y]
    }
  }
  close $in
  if {!$nodes} {
    error "$file holds no node"
  }
  puts $out [format "%s worst drop %.2f mV (%.2f%%) at %s; %d of %d nodes over %.1f%%" $net [expr {1e3 * $worst}] \
    [expr {100.0 * $worst / $volts}] $where $over $nodes [expr {100.0 * $::env(IR_DROP_MAX)}]]
}
close $out
