# DESIGN AND CONSTRAINTS
# Views of the placed tile let the landing checks synthesize the top and run its early checks
# without routing the tile. The session holds one corner only, because with several loaded
# the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top gives its own drivers. One set here would count into every arc of the view.
set_drive 0 [all_inputs]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(PSF_VIEWS)
set view $::env(PSF_VIEWS)/psf_tile_$corner.lib
write_timing_model -library_name psf_tile_$corner $view

# The placed tile has no clock tree. write_timing_model still derives clock-tree arcs from the
# unbuffered clock net (89 to 254 ps at the fast corner), which the top, timed with ideal
# clocks, turned into negative clock-to-output delays and 134 ps of false hold misses
# (runs/tile_views_clock_arcs.rst), so the arcs are dropped.
set handle [open $view]
set text [read $handle]
close $handle
set pattern {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;[^\}]*\}[^\}]*\}[^\}]*\}}
set removed [regsub -all $pattern $text "" text]
set handle [open $view w]
puts -nonewline $handle $text
close $handle
utl::info FLW 961 "Removed $removed clock-tree arcs from $view."
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PSF_VIEWS)/psf_tile.lef
}
