# A marker that detailed_route leaves stops the stage, so that no layout with a marker goes on
# to finish. The ECO stage's routing session of top-36 kept one M3 spacing marker between VDD
# and a signal net from its sixteenth pass to its last (top-36e), and top-29e's kept one too.
# Routing the marked nets again on the routed top is no way out: the router then stops on a
# pin of an untouched net (DRT-1231, seen on top-23, top-29 and, with the one marked net of
# top-36e, in a trial of this check).
# The routed database is kept under another name for the diagnosis.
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
