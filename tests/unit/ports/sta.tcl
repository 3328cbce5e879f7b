# ------------------------------------------------------------------------------
# sta.tcl    Worst paths of one synthesized port unit at SS
# ------------------------------------------------------------------------------
source flow/settings.tcl

set unit  $::env(UNIT)
set lanes $::env(LANES)
set out   $::env(OUT)

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $out/$unit.l$lanes.v
link_design $unit

# Core clock with 5% OCV on data paths, in the kit's units (ps, fF)
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4.0 [all_outputs]

# Block ports by their budgets, unit ports from flops of the next unit
set inputs  [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0.0 -clock core_clk $inputs
set_output_delay 0.0 -clock core_clk [all_outputs]
foreach {pattern budget} {s_axis_* 365 m_out_* 410} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] > 0} {
    set_input_delay $budget -clock core_clk [get_ports -quiet $pattern -filter "direction == input"]
    set_output_delay $budget -clock core_clk [get_ports -quiet $pattern -filter "direction == output"]
  }
}
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -group_path_count 3 -format full -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
