# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the synchronized resets act in functional mode
set_case_analysis 0 [get_ports test_mode]

# loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

source /opt/signoff/sdc.tcl

proc port_budget {clock delay args} {
  # a pattern that matches nothing warns here
  get_ports $args
  set inputs [get_ports -quiet -filter "direction == input" $args]
  set outputs [get_ports -quiet -filter "direction == output" $args]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $delay $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# clk interfaces
set core [at_mean_arrival clk]
port_budget $core 350 mem_*
port_budget $core 450 s_query_* m_path_*
port_budget $core 500 ft_*
port_budget $core 500 rst_n scan_en test_mode scan_in* scan_out*

# rst_n is asynchronous and reaches only the first stage of its two-stage
# synchronizer. The synchronized reset drives the core and gates its handshakes
# as ordinary timed paths, so one core cycle bounds the pin's own path.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# axil_clk interfaces
set control [at_mean_arrival axil_clk]
port_budget $control 1100 s_axil_*
port_budget $control 500 axil_rst_n

# axil_rst_n is asynchronous and reaches only the first stage of its own
# synchronizer, as rst_n does in the core. One control cycle bounds that path.
set_max_delay -ignore_clock_latency 2000 -from [get_ports axil_rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports axil_rst_n]
