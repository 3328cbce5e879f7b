# ============================================================================
# sta.tcl  Worst register paths of one reference-path unit at SS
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

# The SRAM view is typical only, so its own paths take 10%
set_timing_derate -late 1.10 -cell_delay [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]

# Other units drive and take these from flops; the AXI ports have 410 ps
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  100 -clock core_clk $inputs
set_output_delay 100 -clock core_clk [all_outputs]
set_input_delay  410 -clock core_clk [get_ports -quiet {m_ref_arready m_ref_rid* m_ref_rdata* m_ref_rresp* m_ref_rlast m_ref_rvalid}]
set_output_delay 410 -clock core_clk [get_ports -quiet {m_ref_arid* m_ref_araddr* m_ref_arlen* m_ref_arsize* m_ref_arburst*
                                                        m_ref_arlock m_ref_arcache* m_ref_arprot* m_ref_arqos* m_ref_arvalid m_ref_rready}]

# Window read data comes straight from the SRAM: 218 ps access, 10% derate, wire
if {$unit == "fbc_ref_decoder"} {
  set_input_delay 280 -clock core_clk [get_ports window_data*]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $inputs
set_load 4 [all_outputs]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full -digits 1
report_checks -path_delay max -format end -group_path_count 8 -digits 1
report_wns -digits 1
report_tns -digits 1
