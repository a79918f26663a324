# The supply pad check must stop on the tile's own grid, whose pads beside its 0.12 um straps
# stand 9 to 15 nm from an M3 track wire, and pass the spine's M5 straps of flow/top_pdn.tcl
# laid over the same core. Both cores start on the M3 track pitch.
set check [file join [file dirname [info script]] .. .. flow supply_pads.tcl]
read_db $::env(PSF_FAULT_ODB)
if {![catch {source $check} message]} {
  puts "the supply pad check passed the tile's grid"
  exit 1
}
puts "the supply pad check stopped on the tile's grid: $message"

set handle [open [file join [file dirname [info script]] .. .. flow top_pdn.tcl] r]
set strap [lsearch -inline -regexp [split [read $handle] "\n"] {^add_pdn_stripe -grid block_grid -layer M5 }]
close $handle
if {$strap == {}} {
  puts "no M5 strap of the spine grid in flow/top_pdn.tcl"
  exit 1
}
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name block_grid -voltage_domains CORE
add_pdn_stripe -grid block_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
eval $strap
add_pdn_connect -grid block_grid -layers {M1 M2}
add_pdn_connect -grid block_grid -layers {M2 M5}
pdngen
source $check
