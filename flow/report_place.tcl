# DESIGN AND CONSTRAINTS
# The functional SDC is read, as sign-off reads it, with the flow's clocks on tied gates.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PSF_SDC_FUNC)
source $::env(PSF_FLOW)/tied_gate_clocks.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set design $::env(DESIGN_NAME)

# PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report

# FIGURES
set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner fast -min]

# Utilization counts cells, taps and macros over the core, as sign-off does.
set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set slvt 0
set area 0.0
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [format "PLACED %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f cells %d scan_flops %d clock_gates %d slvt_pct %.1f cell_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
  $design $setup_wns $setup_tns $hold_wns \
  $cells $flops $gates [expr {100.0 * $slvt / $cells}] $area $core_area [expr {100.0 * $occupied / $core_area}]]
puts $summary
set handle [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $handle $summary
close $handle
