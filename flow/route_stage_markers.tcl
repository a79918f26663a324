source $::env(PSF_FLOW)/route_markers.tcl
check_markers $::env(REPORTS_DIR)/5_route_drc.rpt $::env(RESULTS_DIR)/5_2_route_markers.odb
