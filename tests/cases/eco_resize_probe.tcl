# The ECO stage's estimate of a resized cell's path, against the routed parasitics. Loads the
# routed top before its ECO stage (5_3_fillcell.odb) with the SPEF of that database, reports the
# worst path into PROBE_ENDPOINT, swaps PROBE_CELL to PROBE_MASTER with the routed parasitics
# kept, and reports the path again. It runs through ORFS's 'run' target of the top; the command
# is in tests/cases/README.rst.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]
set endpoint [get_pins $::env(PROBE_ENDPOINT)]
if {$endpoint == {}} {
  error "PROBE_ENDPOINT $::env(PROBE_ENDPOINT) is not a pin of the design"
}
puts "BEFORE"
report_checks -path_delay max -to $endpoint -fields {input_pin slew cap} -digits 1
replace_cell $::env(PROBE_CELL) $::env(PROBE_MASTER)
puts "AFTER"
report_checks -path_delay max -to $endpoint -fields {input_pin slew cap} -digits 1
