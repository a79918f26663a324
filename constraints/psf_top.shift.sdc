set core_period 10000
set reset_bound $core_period
set functional 0

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the cfg domain runs on core_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] psf_top.common.sdc]
