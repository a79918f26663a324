source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_REPAIR_INPUT) 4_cts.sdc
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 974 "A repair session takes one corner, not $::env(CORNERS)."
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
if {$corner == "slow"} {
  repair_design_helper
  repair_timing_helper -setup
}
# Every scan link between two clock-gate branches needs a hold buffer or two, which at the top
# comes to more than the resizer's default of 20% new buffers (RSZ-0060 at 8,144 in run top-11).
repair_timing_helper -hold -max_buffer_percent 40

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/$::env(PSF_REPAIR_OUTPUT)
