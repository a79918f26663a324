source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 985 "Hold repair on the global routes takes one corner, not $::env(CORNERS)."
}

# CONSTRAINTS AND PARASITICS OF THE GLOBAL ROUTES
# The database keeps the global routes as guides, which the estimate reads.
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# HOLD, LEGALISATION AND GLOBAL ROUTES OF THE WHOLE TOP
# The top is routed globally again from the start after each repair, not only the changed
# nets. With the incremental routes of top-25 and top-27 (about 1,800 new hold buffers after
# global routing) detailed routing kept 20,323 violations after two passes, against 4,551 for
# top-24, which had no buffers added after global routing. On top-27 without those buffers the
# router's first pass came back to top-24's count (runs/top_spine_strip.rst).
# The new global routes move every net, so hold misses come back on them (top-28: -39.1 ps at
# this corner after one round). A second round on those routes took over an hour in top-33,
# against 33 seconds for the first, and in top-31 it inserted one buffer in 28 minutes and ended
# worse than it began (-50.3 ps). Hold is therefore repaired once here, and what the final
# routes leave goes to the ECO stage, which reads extracted parasitics.
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold_1.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# TRUNK
source $::env(PSF_FLOW)/trunk_guides.tcl
guide_trunk
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_fast.odb
