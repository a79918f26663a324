source $::env(PSF_CLOCK_AFTER)

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing repair follows in sessions of one corner each (flow/corner_repair.tcl), because with
# both corners loaded the generated cfg clock's latency mixes them and hold repair chases
# misses that sign-off, one corner at a time, does not see.
detailed_placement
check_placement -verbose
global_connect
