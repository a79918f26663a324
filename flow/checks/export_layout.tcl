# Writes the netlist, a DEF and parasitics of a placed or routed database in the form that
# sign-off leaves them, so that the own checks can run before a full sign-off run.
# PSF_EXPORT_ODB names the database and PSF_EXPORT_DIR the folder (layout/ and parasitics/).
source [file join [file dirname [info script]] libraries.tcl]
read_check_libraries slow
read_db $::env(PSF_EXPORT_ODB)
set out $::env(PSF_EXPORT_DIR)
file mkdir $out/layout $out/parasitics

# NETLIST
# Cells without signal pins (taps, fill, decap) are left out, as sign-off leaves them out.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
write_def $out/layout/final.def

# PARASITICS
# A routed database is extracted with the platform's rules, and a placed one estimated from
# placement. ASAP7 has one set of rules, so the three corners get the same parasitics.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/parasitics/SS.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
}
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
puts "EXPORTED [expr {$routed ? {extracted} : {estimated}}] parasitics, [llength $physical] physical masters left out, in $out"
