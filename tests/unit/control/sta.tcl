# ============================================================================
# sta.tcl  Worst register paths of one control unit at SS
# ============================================================================

set unit  $::env(UNIT)
set build $::env(BUILD)

foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
suppress_msg 1212
read_verilog $build/$unit.v
link_design $unit

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# Kit units are ps and fF
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------
# The bridge's crossings are held or synchronized, so the two clocks are not
# timed against each other here
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 300 [get_clocks pclk]
  set_clock_groups -asynchronous -group core_clk -group pclk
}

# ----------------------------------------------------------------------------
# Unit ports
# ----------------------------------------------------------------------------
set clock_ports [get_ports -quiet {clk pclk}]
set data_inputs [all_inputs]
foreach port $clock_ports {
  set data_inputs [delete_from_list $data_inputs $port]
}
set_input_delay  100 -clock core_clk $data_inputs
set_output_delay 100 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $data_inputs
set_load 4 [all_outputs]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full -digits 1
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_wns -digits 1
