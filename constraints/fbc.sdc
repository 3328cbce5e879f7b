# ------------------------------------------------------------------------------
# fbc.sdc    Clocks, port budgets and crossings of fbc
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF. Each sign-off mode reads its own file first,
# which sets sdc_mode and the case analysis. The flow reads this file alone:
# functional timing with scan_en and test_mode left free, so that the scan
# shift paths also get hold repair.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_clk_period 10000
  set core_clk_setup  300
  set core_clk_hold   10
} else {
  set core_clk_period 909
  set core_clk_setup  27
  set core_clk_hold   8
}

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup $core_clk_setup [get_clocks core_clk]
set_clock_uncertainty -hold  $core_clk_hold  [get_clocks core_clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clk_edge [at_mean_arrival core_clk]
set pclk_edge     [at_mean_arrival pclk]

proc port_budget {edge max ports} {
  set inputs  [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} {
    error "port_budget: no port matches $ports"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $max $inputs
    set_input_delay {*}$edge -min 0    $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $max $outputs
    set_output_delay {*}$edge -min 0    $outputs
  }
}

# Chains 0 to 14 hold the core_clk flops, chain 15 the pclk flops
set core_clk_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_clk_scan scan_in\[$chain\] scan_out\[$chain\]
}
set pclk_scan {scan_in[15] scan_out[15]}

if {$sdc_mode eq "shift"} {
  port_budget $core_clk_edge 4500 {s_axis_* m_ref_* m_out_* scan_en test_mode}
  port_budget $core_clk_edge 4500 $core_clk_scan
  port_budget $pclk_edge     4500 {apb_* irq}
  port_budget $pclk_edge     4500 $pclk_scan
} else {
  port_budget $core_clk_edge 365  {s_axis_*}
  port_budget $core_clk_edge 410  {m_ref_* m_out_*}
  port_budget $pclk_edge     4500 {apb_* irq}

  # Scan ports are unused in functional operation. They get half the cycle
  # outside, so that the flow still times and buffers them.
  port_budget $core_clk_edge 455 $core_clk_scan
  port_budget $pclk_edge     455 $pclk_scan
}

# scan_en and test_mode are held by case analysis in both modes and start no
# path there. The flow leaves them free and treats them as asynchronous: they
# fan out to both clocks and are bounded to half a shift cycle, which is how
# long they have to settle at the 10 ns test clock. Hold is not checked.
if {$sdc_mode eq "func"} {
  port_budget $core_clk_edge 0 {scan_en test_mode}
} elseif {$sdc_mode eq "flow"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, which stands in at every corner, so its
# delays carry a 10% margin each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset port is asynchronous and enters its own synchronizer, which
# synchronizes both assertion and release. In test mode it bypasses the
# synchronizer and drives the synchronous resets and port enables of its
# domain directly. Every path from a reset port is bounded to one period of
# its own clock in the mode at hand (10 ns for core_clk in shift mode, where
# the bypass carries core_rst_n to the gated ports within the test clock's
# cycle), and hold is not checked.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# ------------------------------------------------------------------------------
# core_clk and pclk crossings
# ------------------------------------------------------------------------------
# The APB bridge holds every register path between the clocks. From pclk: the
# request and align toggles into their synchronizers, and the held address,
# write data, strobes and direction, which the core samples only after the
# request toggle is synchronized. From core_clk: the acknowledge toggle, align
# echo, core live flag and interrupt level into their synchronizers, and the
# held read data. Every path is bounded to one core_clk
# period, well inside the two-cycle synchronizer latency, so the held fields
# are stable when sampled. Hold is not checked across the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock core_clk]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock pclk]
