set core_period 10000

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds test_mode high.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] psf_tile.common.sdc]
