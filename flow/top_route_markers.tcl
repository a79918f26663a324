# The top's route stage writes its database whatever markers the router left, because the ECO
# stage routes every signal net again and also clears the wires of the clock nets that a marker
# names (flow/eco_route.tcl). A marker left after the ECO stage's routing stops the flow.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 990 "The router's report $report is missing."
}
set handle [open $report r]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers == 0} {
  utl::info FLW 992 "No routing marker left."
} else {
  utl::warn FLW 975 "$markers routing markers left for the ECO stage's routing."
}
