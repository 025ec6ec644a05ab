source [file join [file dirname [info script]] load.tcl]

read_stage 5_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# reset synchronizers
# The two stages behind rst_n and axil_rst_n keep their plain flops, so no chain
# passes through them or ends on a first stage.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set synchronizers {}
foreach port {rst_n axil_rst_n} {
  foreach first [loads_through_buffers [[$block findBTerm $port] getNet]] {
    set inst [$first getInst]
    if {![[$inst getMaster] isSequential] || [$first getMTerm] ne [[$inst getMaster] findMTerm D]} {
      continue
    }
    lappend synchronizers $inst
    set output [$inst getFirstOutput]
    foreach second [loads_through_buffers [$output getNet]] {
      if {[[[$second getInst] getMaster] isSequential]} {
        lappend synchronizers [$second getInst]
      }
    }
  }
}
puts "reset synchronizer flops kept off the chains: [llength $synchronizers]"
foreach inst $synchronizers {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}

# scan flops
# scan_replace fails on this kit, so each DFFHQNx<n> is rebuilt as SDFHx<n> under
# its own name. SE takes scan_en; SI is tied low until placement stitches the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  if {$inst in $synchronizers} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan flops: $swapped"

global_connect

set report [open $build/reports/scan.txt w]
puts $report "scan flops $swapped"
puts $report "reset synchronizer flops [llength $synchronizers]"
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]} {
    puts $report "not scanned [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report

write_stage 6_scan
