# GLOBAL ROUTING
# Overflow removal on the top ran for more than an hour without ending on thousands of
# overflows (runs top-14 and top-16), so global routing stops after thirty extra iterations.
# The 45 um spine kept 6 overflows after ten (top-22 trial), and the flow's last incremental
# step stops on any overflow that remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PSF_FLOW)/top_global_route.tcl
# The flow's own repair after global routing takes setup and hold together in every loaded
# corner, which mixes the corners (CR-5), so it is left out. flow/top_grt_repair.tcl repairs
# slew, setup and hold on the global routes at the slow corner instead, because the placement
# estimate that the tree stage's repair reads fell short of the routed wires on long nets
# (top-23: the kernel_address registers' inputs at 0.75 ns, setup -177.9 ps into the kernel
# loader's word gates, both met at that estimate). Hold at the fast corner follows in a
# session of its own (flow/top_grt_hold.tcl): top-24's global routes showed -48.3 ps on 1,300
# endpoints there after the tree stage's repair had met it on its estimate, and routed top-24
# kept -43.2 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PSF_FLOW)/top_grt_repair.tcl

# DETAILED ROUTING
# The ECO stage's routing session of top-36 kept one marker from its sixteenth pass to its
# twentieth and last, each late pass taking one to six minutes. The router's later passes
# change their search costs, so it gets forty; it stops earlier once no marker is left.
export DETAILED_ROUTE_END_ITERATION = 40
