# A VSS bar on M3 across the signal wires of the routed tile, midway between two supply straps
# and in the middle of a row, makes short markers that the mend must clear by routing the
# crossed nets again. PSF_MEND_ODB is the routed tile, PSF_MEND_OUT the output folder.
source [file join [file dirname [info script]] .. .. flow marker_mend.tcl]
read_db $::env(PSF_MEND_ODB)
set block [ord::get_db_block]
set out $::env(PSF_MEND_OUT)

set bar [lmap value {31.40 28.206 33.40 28.224} {ord::microns_to_dbu $value}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M3] {*}$bar STRIPE

set window [lmap value {30.9 27.7 33.9 28.7} {ord::microns_to_dbu $value}]
drt::check_drc -box $window -output_file $out/bar_drc.rpt
set markers [read_markers $out/bar_drc.rpt]
puts "markers at the bar: [llength $markers]"
if {[marker_nets $markers] == {}} {
  puts "the bar crosses no signal wire"
  exit 1
}

mend_markers $out/bar_drc.rpt $out/bar_mend $out/bar_kept.odb
drt::check_drc -box $window -output_file $out/bar_after.rpt
set left [read_markers $out/bar_after.rpt]
if {$left != {}} {
  puts "[llength $left] markers left at the bar"
  exit 1
}
puts "the mend cleared the markers at the bar"
