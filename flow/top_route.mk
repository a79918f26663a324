# GLOBAL ROUTING
# Overflow removal on the top ran for more than an hour without ending (runs top-14 and
# top-16), so global routing stops after ten extra iterations and leaves what overflow remains
# to the detailed router, whose count of violations then shows where it lies.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PSF_FLOW)/top_global_route.tcl

# DETAILED ROUTING
export DETAILED_ROUTE_END_ITERATION = 20
