# The tile's marker check must stop on a router report with a marker (PSF_FAULT_REPORT) and
# pass an empty one. PSF_FAULT_ODB is any database, written again under PSF_FAULT_OUT on the
# stop.
source [file join [file dirname [info script]] .. .. flow route_markers.tcl]
read_db $::env(PSF_FAULT_ODB)
set empty $::env(PSF_FAULT_OUT)/empty_drc.rpt
close [open $empty w]
check_markers $empty $::env(PSF_FAULT_OUT)/clean.odb
if {![catch {check_markers $::env(PSF_FAULT_REPORT) $::env(PSF_FAULT_OUT)/kept.odb} message]} {
  puts "the marker check passed a report with a marker"
  exit 1
}
if {![file exists $::env(PSF_FAULT_OUT)/kept.odb]} {
  puts "the marker check kept no database"
  exit 1
}
puts "the marker check stopped: $message"

# The top's mend must pass an empty report, and stop on this one, whose only signal net is not
# in the database, so that no net is left to route again.
source [file join [file dirname [info script]] .. .. flow marker_mend.tcl]
mend_markers $empty $::env(PSF_FAULT_OUT)/mend_empty $::env(PSF_FAULT_OUT)/mend_clean.odb
if {![catch {mend_markers $::env(PSF_FAULT_REPORT) $::env(PSF_FAULT_OUT)/mend $::env(PSF_FAULT_OUT)/mend_kept.odb} \
    message]} {
  puts "the mend passed a report with a marker"
  exit 1
}
if {![file exists $::env(PSF_FAULT_OUT)/mend_kept.odb]} {
  puts "the mend kept no database"
  exit 1
}
puts "the mend stopped: $message"
