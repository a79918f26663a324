# DESIGN AND PARASITICS
# The session holds one corner only, because with several loaded the fast view takes the
# slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The top gives its own drivers. One set here would count into every arc of the view.
set_drive 0 [all_inputs]

# TIMING VIEW
# A tile's view keeps the tree's insertion delay (min and max clock-tree path), which the top's
# tree builder balances its own registers against.
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
file mkdir $::env(PSF_VIEWS)
write_timing_model -library_name ${design}_$corner $::env(PSF_VIEWS)/${design}_$corner.lib

# ABSTRACT
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PSF_VIEWS)/$design.lef
}
