# ------------------------------------------------------------------------------
# fbc_func.sdc    Functional mode of fbc, read before fbc.sdc
# ------------------------------------------------------------------------------
set sdc_mode func

# Scan shift off and synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
