# A marker that detailed_route leaves stops the tile's route stage, so that no layout with a
# marker goes on to finish. The routed database is kept under another name for the diagnosis.
# The top's markers are mended in its ECO stage's routing instead (flow/marker_mend.tcl).
proc check_markers {report kept_database} {
  if {![file exists $report]} {
    utl::error FLW 990 "The router's report $report is missing."
  }
  set handle [open $report r]
  set count 0
  set sample {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {$count <= 5 && [regexp {^\s*(srcs:|bbox)} $line]} {
      lappend sample [string trim $line]
    }
  }
  close $handle
  if {$count > 0} {
    write_db $kept_database
    utl::error FLW 991 "$count routing markers left, among them: [join $sample {; }]. See $report."
  }
  utl::info FLW 992 "No routing marker left."
}
