yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set vt $::env(SYNTH_VT)
set corner $::env(SYNTH_CORNER)
set tag [string index $vt 0]
if {$vt eq "SLVT"} {
  set tag SL
}

set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# macros and kit cells as black boxes
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib $seq_lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}

read_slang --top $::env(DESIGN_TOP) {*}$::env(DESIGN_FILES)
hierarchy -check -top $::env(DESIGN_TOP)

# coarse
synth -top $::env(DESIGN_TOP) -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full

# adders by the kogge-stone carry tree, never by the kit's full-adder cells
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
chformal -remove
delete t:\$print

# register names for equivalence
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}

# abc maps for delay. Its default script stalls in &fraig and scorr on the
# multipliers and the hash, so both sweeps are left out.
set delay $::env(SYNTH_DELAY_PS)
set script "+strash;dc2;&get,-n;&dch,-f;&nf,-D,$delay;&put;buffer;upsize,-D,$delay;dnsize,-D,$delay;stime,-p"
abc -script $script -constr $build/abc.constr {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

check -assert -mapped
tee -q -o $build/reports/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell counts
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set macros [count [lmap macro $::env(SYNTH_MACROS) {string cat t: $macro}]]
set all [count t:*]
set cells [expr {$all - $macros}]
set flops [count {t:DFF* t:SDF*}]
set gates [count t:ICG*]
set latches [count {t:DLL* t:DHL*}]
set report [open $build/reports/synth_cells.txt w]
puts $report "all cells        $all"
puts $report "macros           $macros"
puts $report "standard cells   $cells"
puts $report "  flops          $flops"
puts $report "  latches        $latches"
puts $report "  clock gates    $gates"
puts $report "  logic          [expr {$cells - $flops - $latches - $gates}]"
puts $report "    buffers      [count t:BUF*]"
puts $report "    inverters    [count t:INV*]"
close $report
