set core_period 941.18
set reset_bound $core_period
set functional 1

# TEST CONTROLS
# Functional mode: the scan multiplexers and the clock gates' test enables are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the divider's gate passes every other core pulse and the reset synchronizers
# are in the path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] psf_top.common.sdc]
