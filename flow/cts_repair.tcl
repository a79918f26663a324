if {$::env(PSF_CLOCK_AFTER) != ""} {
  source $::env(PSF_CLOCK_AFTER)
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the built tree, so the flow's own
# constraint file is read again now that the tree exists.
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Every scan link between two clock-gate branches needs a hold buffer or two, which at the top
# comes to more than the resizer's default of 20% new buffers (RSZ-0060 at 8,144 in run top-11).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
