# The top's routed database with the markers that its route stage left mended
# (flow/marker_mend.tcl). Fill cells are in place, as the ECO stage that reads the result
# expects.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PSF_FLOW)/marker_mend.tcl
mend_markers $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_3_mend $::env(RESULTS_DIR)/5_3_mend_markers.odb
write_db $::env(RESULTS_DIR)/5_3_mend.odb
