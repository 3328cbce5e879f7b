# ============================================================================
# sta.tcl  Worst register path of one code-path unit at SS
# ============================================================================

set unit  $::env(UNIT)
set lanes $::env(LANES)
set build $::env(BUILD)

foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
suppress_msg 1212
read_verilog $build/$unit.l$lanes.v
link_design $unit

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# Kit units are ps and fF
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Other units drive and take these from flops
set_input_delay  100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full -digits 1
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_wns -digits 1
