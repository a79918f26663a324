set core_period 941.18

# TEST CONTROLS
# Functional mode: the scan multiplexers and the clock gates' test enables are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low outside the tester.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] psf_tile.common.sdc]
