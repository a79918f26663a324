# The top's route stage mends the markers that name a clock net here, before the ECO stage
# times and repairs the routed top, because the ECO stage's routing keeps every clock wire
# (flow/clock_wires.tcl). Markers on signal nets alone go to the ECO stage, which routes every
# signal net again.
source $::env(PSF_FLOW)/marker_mend.tcl
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [read_markers $report]
set clock_nets [lsearch -all -inline -exact [lmap net [marker_nets $markers] {$net getSigType}] CLOCK]
if {$markers == {}} {
  utl::info FLW 992 "No routing marker left."
} elseif {$clock_nets != {}} {
  utl::warn FLW 927 "[llength $markers] routing markers left, [llength $clock_nets] clock nets among their nets:\
    mended in this stage."
  mend_markers $report $::env(REPORTS_DIR)/5_2_route_mend $::env(RESULTS_DIR)/5_2_route_markers.odb
} else {
  utl::warn FLW 975 "[llength $markers] routing markers left on signal nets, for the ECO stage's routing."
}
