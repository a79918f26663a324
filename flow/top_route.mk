# GLOBAL ROUTING
# Overflow removal on the top ran for more than an hour without ending (runs top-14 and
# top-16), so global routing stops after ten extra iterations and leaves what overflow remains
# to the detailed router, whose count of violations then shows where it lies.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PSF_FLOW)/top_global_route.tcl
# Timing repair on global-route wires made no progress on the top's setup misses, which lie on
# ill_ready and AXI paths that repair cannot shorten (top-17: worst -209 ps after 2,000
# iterations). The top goes to detailed routing without it, and its misses are to be repaired
# on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTING
export DETAILED_ROUTE_END_ITERATION = 20
