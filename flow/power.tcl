# ------------------------------------------------------------------------------
# power.tcl    Grid continuity and static IR drop estimate
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------
define_corners tt
foreach lib [corner_libs TT] {
  read_liberty -corner tt $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/fbc.sdc
set_propagated_clock [all_clocks]
read_spef -corner tt $out/6_final_tt.spef

# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# them (PSM-0021). The session's own set_parasitics gives them the extraction
# rules' figures, so that no database or view carries them.
set_parasitics

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# Each SRAM counts 1.5 mW, as if accessed every cycle. The logic has only the
# default activity here, which the workload's figure replaces at sign-off.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
  }
}
report_power

# ------------------------------------------------------------------------------
# Grid and drop
# ------------------------------------------------------------------------------

set supply 0.7
foreach {net volts} [list VDD $supply VSS 0.0] {
  check_power_grid -net $net -error_file $reports/6_grid_$net.rpt
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -error_file $reports/6_ir_$net.rpt \
    -voltage_file $reports/6_ir_$net.csv
}
