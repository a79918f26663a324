set core_period 10000
set reset_bound $core_period
set functional 0

# TEST CONTROLS
# Test mode with scan_en left free, so that the shift paths and the capture paths (scan_en
# low between shifts) are both timed, including hold with the cfg domain on core_clk.
# Shift mode: the divider's gate passes every core pulse, so the cfg domain runs on core_clk, and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] psf_top.common.sdc]
