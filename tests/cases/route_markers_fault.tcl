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

# Clock wires held during the ECO routing must come back unchanged, and a changed clock wire
# must be reported. A wire with a via is drawn on one net of the placed database for this.
source [file join [file dirname [info script]] .. .. flow clock_wires.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    break
  }
}
$net setSigType CLOCK
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 12000 10000
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint 12000 13000
$encoder end
set entries [clock_wire_entries]
set held [hold_clock_wires]
if {[$net getWire] != "NULL" || ![$net isSpecial] || [llength [[lindex [$net getSWires] 0] getWires]] != 3} {
  puts "the held net kept its wire or got no fixed shapes"
  exit 1
}
release_clock_wires $held
if {[changed_wires $entries] != {}} {
  puts "a held clock wire came back changed"
  exit 1
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 12000 10000
$encoder end
if {[changed_wires $entries] != [list [$net getName]]} {
  puts "a changed clock wire was not reported"
  exit 1
}
puts "the clock wires came back unchanged, and a changed one was reported"
