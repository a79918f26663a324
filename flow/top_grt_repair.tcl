if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 979 "Repair on the global routes takes one corner, not $::env(CORNERS)."
}

# PARASITICS OF THE GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# SLEW, SETUP AND HOLD
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40

# LEGALISATION AND ROUTES OF THE CHANGED NETS
# A wire buffer that slew repair put over the middle of a tile lay 34 um from the nearest row,
# beyond the legaliser's default reach of 100 rows (DPL-0036 at wire17599 in top-32). Such
# cells move into the spine first, and the reach of 60 um each way is kept for the rest.
source $::env(PSF_FLOW)/spine_buffers.tcl
move_cells_off_tiles
global_route -start_incremental
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators
