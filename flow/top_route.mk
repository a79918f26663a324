# GLOBAL ROUTING
# Overflow removal on the top ran for more than an hour without ending on thousands of
# overflows (runs top-14 and top-16), so global routing stops after thirty extra iterations.
# The 45 um spine kept 6 overflows after ten (top-22 trial), and the flow's last incremental
# step stops on any overflow that remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PSF_FLOW)/top_global_route.tcl
# Timing repair on global-route wires made no progress on the top's setup misses, which lie on
# ill_ready and AXI paths that repair cannot shorten (top-17: worst -209 ps after 2,000
# iterations). The top goes to detailed routing without it, and its misses are to be repaired
# on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTING
export DETAILED_ROUTE_END_ITERATION = 20
