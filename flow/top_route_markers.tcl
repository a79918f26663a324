# The top's route stage writes its database whatever markers the router left. They are mended
# in a stage of its own (flow/route_mend.tcl), so that the mend can run again without routing
# the top again, and a marker left after that stops the flow.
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
  utl::warn FLW 975 "$markers routing markers left for the mend stage."
}
