source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_INPUT) 5_route.sdc

# EXTRACTION
# The database is never written after extraction, which orders every wire from its driver
# again and drops its patch rectangles. A routing run that read such wires rips up and
# routes again nets that nobody changed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(PSF_ECO_INPUT)].spef
write_spef $spef

# TIMING
# Timing is taken from the SPEF read back, not from the extraction in memory: on top-18 the
# two disagreed (hold -195 ps against -178 ps) and sign-off found the SPEF's figure.
read_spef $spef
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
