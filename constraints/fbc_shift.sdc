# ------------------------------------------------------------------------------
# fbc_shift.sdc    Scan shift mode of fbc, read before fbc.sdc
# ------------------------------------------------------------------------------
set sdc_mode shift

# Chains shifting, with both reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
