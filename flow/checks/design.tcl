# The block read flat in sta for the own checks: psf_tile linked as a module from its own netlist
# (not its Liberty view), each copy annotated with the tile's parasitics, and one corner loaded.
# Layouts come from the sign-off runs of both levels unless PSF_TOP_DIR or PSF_TILE_DIR point
# elsewhere (layout/final.v and parasitics/CORNER.spef under each).
source [file join [file dirname [info script]] libraries.tcl]

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc corner_tag {corner} {
  return [dict get {slow SS fast FF typical TT} $corner]
}

# Each copy of the tile gets the parasitics of PSF_TILE_SPEF, or of the tile's sign-off run.
proc read_flat_design {corner} {
  set top_dir [check_setting PSF_TOP_DIR build/signoff/psf_top]
  set tile_dir [check_setting PSF_TILE_DIR build/signoff/psf_tile]
  set tag [corner_tag $corner]
  set tile_spef [check_setting PSF_TILE_SPEF $tile_dir/parasitics/$tag.spef]
  foreach file [list $top_dir/layout/final.v $tile_dir/layout/final.v $top_dir/parasitics/$tag.spef $tile_spef] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }

  read_check_libraries $corner
  read_verilog $tile_dir/layout/final.v
  read_verilog $top_dir/layout/final.v
  link_design psf_top

  read_spef $top_dir/parasitics/$tag.spef
  for {set index 0} {$index < 16} {incr index} {
    set tile [get_cells u_tile_$index]
    if {[get_property $tile ref_name] ne "psf_tile"} {
      error "u_tile_$index is not a copy of psf_tile"
    }
    read_spef -path u_tile_$index $tile_spef
  }
  puts "READ psf_top at $corner: top $top_dir, tile $tile_dir, tile parasitics $tile_spef"
}

# Reads a mode's SDC on a built tree, so that port budgets count from the mean arrival as in
# sign-off, and propagates every clock. PSF_CHECK_IDEAL=1 keeps clocks ideal for a placed
# database, whose clock nets have no tree yet.
proc read_mode_constraints {sdc} {
  set ideal [check_setting PSF_CHECK_IDEAL 0]
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $sdc
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
}
