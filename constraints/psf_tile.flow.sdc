set core_period 941.18

# Placement and repair leave scan_en and test_mode free, so that shift paths get hold repair
# together with the functional ones. ORFS reads a copy of this file from its results folder,
# so the common part is found through PSF_CONSTRAINTS.
source $::env(PSF_CONSTRAINTS)/psf_tile.common.sdc

# scan_en only changes in shift mode, whose clock is ten times slower. Setup from it gets ten
# core cycles here, and hold stays at the launching edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
