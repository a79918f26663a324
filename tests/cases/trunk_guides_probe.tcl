# Routes a globally routed database (PSF_PROBE_ODB) in detail with the trunk guides in place
# of the global router's, and reports the trunk nets' wire length by layer and the markers
# left. PSF_PROBE_OUT takes the router's report and the routed database.
source [file join [file dirname [info script]] .. .. flow trunk_guides.tcl]
read_db $::env(PSF_PROBE_ODB)
set names {clock_root_out clock_trunk_0_out clock_trunk_1_out clock_trunk_0_0_out clock_trunk_0_1_out
  clock_trunk_1_0_out clock_trunk_1_1_out}
guide_trunk
detailed_route -output_drc $::env(PSF_PROBE_OUT)/drc.rpt -droute_end_iter 20 -verbose 1
report_wire_length -net $names -detailed_route -verbose
write_db $::env(PSF_PROBE_OUT)/routed.odb
