set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set lef_dir $::env(LEF_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports

set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libraries $lib_dir/$macro.lib
}

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::libraries {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  read_lef $::lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(SYNTH_MACROS) {
    read_lef $::lef_dir/$macro.lef
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::build/$name.odb
}

# kit wire parasitics, and M8 and M9, which the kit leaves without resistance
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

# One site beside every scan flop, clock gate and cell of four or more inputs.
# dpl keeps padding in the session only, so every placing stage sets it again.
proc set_padding {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      set name [$master getName]
      if {[string match SDFH* $name] || [string match ICG* $name] || $inputs >= 4} {
        lappend padded $name
      }
    }
  }
  set sites $::env(FLOOR_PAD_SITES)
  set_placement_padding -masters $padded -left $sites -right $sites
  return $padded
}

proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL*}
}

# the register next to each pin of a port pattern, through buffers and inverters
proc port_registers {pattern} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set inst [next_register [$bterm getNet] [$bterm getIoType]]
    if {$inst eq ""} {
      error "[$bterm getName] has no register next to its pin"
    }
    lappend registers [$bterm getName] $inst
  }
  return $registers
}

proc next_register {net direction} {
  while {1} {
    set found {}
    foreach iterm [$net getITerms] {
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend found [$iterm getInst]
      }
    }
    if {[llength $found] != 1} {
      return ""
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    if {$direction eq "INPUT"} {
      set net [[$inst getFirstOutput] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# A net without wires and guides gets one guide over its pins, on M1 to M4,
# one micron wider on each side, so that the detailed router routes it.
proc guide_over_pins {net} {
  set block [ord::get_db_block]
  set box ""
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
        [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
    }
  }
  if {$box eq ""} {
    error "net [$net getName] has no instance pin to guide"
  }
  set margin [expr {int(1.0 * [$block getDefUnits])}]
  lassign $box x1 y1 x2 y2
  set area [odb::new_Rect [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  foreach name {M1 M2 M3 M4} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbGuide_create $net $layer $layer $area 0
  }
}

# Nets that bear a port's name without being that port's net. Buffer removal
# at placement merges the nets of output ports that carry the same value, and
# buffer_ports then gives each port a net of its own, so the merged net keeps
# a port's name while another net reaches the port. write_verilog writes such
# a net under the port's name, which ties the two together in the netlist
# (run r1: m_path_tkeep[8] driven twice and looped through its own output
# buffer, so signoff's structure and equiv failed although the layout was
# right). Each such net is renamed, and each port's own net then takes the
# port's name where it can; the count of renamed nets is returned.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getName] ne $name} {
      continue
    }
    set own 0
    foreach other [$net getBTerms] {
      if {[$other getName] eq $name} {
        set own 1
      }
    }
    if {$own} {
      continue
    }
    set index 0
    set new ${name}_internal
    while {[$block findNet $new] ne "NULL"} {
      incr index
      set new ${name}_internal$index
    }
    $net rename $new
    lappend renamed "$name -> $new"
  }
  # A port's own net takes the port's name where it is free and the net
  # reaches no other port, so that the netlist connects the port directly and
  # needs no assign (sim_faults.py finds the buffer that drives a port).
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1 ||
        [$block findNet $name] ne "NULL"} {
      continue
    }
    set old [$net getName]
    $net rename $name
    lappend renamed "$old -> $name"
  }
  foreach line $renamed {
    puts "net renamed: $line"
  }
  return [llength $renamed]
}
