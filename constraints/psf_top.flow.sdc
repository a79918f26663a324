set core_period 941.18
set functional 1

# Placement and repair leave scan_en and test_mode free, so that shift paths get hold repair
# together with the functional ones. ORFS reads a copy of this file from its results folder,
# so the common part is found through PSF_CONSTRAINTS.

# The resets reach beyond their synchronizers only through the test-mode bypass, which runs
# at the shift clock, so the flow bounds them as shift mode does.
set reset_bound 10000

source $::env(PSF_CONSTRAINTS)/psf_top.common.sdc

# test_mode is static: the tester changes it only with the clocks stopped. Paths that start
# at it exist in neither mode, since each mode holds it by case analysis.
set_false_path -from [get_ports test_mode]

# scan_en and scan_in only matter in shift mode, whose clock is ten times slower. Setup from
# them gets ten core cycles here, and hold stays at the launching edge. The cfg registers,
# clocked at half rate in this file, get the same time as five of their cycles. A hold
# multiplier counts cycles of the launching clock, core_clk, so it is 8 there.
set shift_inputs [get_ports {scan_en scan_in*}]
set_multicycle_path -setup 10 -from $shift_inputs
set_multicycle_path -hold 9 -from $shift_inputs
set_multicycle_path -setup 5 -from $shift_inputs -to [get_clocks cfg_clk]
set_multicycle_path -hold 8 -from $shift_inputs -to [get_clocks cfg_clk]

