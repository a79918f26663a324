source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# NETS TO ROUTE
# The repair sessions left the nets of new, resized and moved cells without wires.
set route_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend route_nets $net
  }
}
utl::info FLW 974 "[llength $route_nets] nets to route."

if {$route_nets != {}} {
  # GUIDES
  # Global routing routes again only the nets whose pins changed, so one pin of each net to
  # route is connected again.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach net $route_nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm != ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion

  # A resized trunk buffer gives its nets new global routes.
  source $::env(PSF_FLOW)/trunk_guides.tcl
  guide_trunk

  # WIRES
  # The router stopped in its third pass on top-29's ECO with DRT-1231 (a pin without access
  # point) on a net that the repairs had not touched and that it had ripped up round a
  # violation. Every signal net therefore loses its wires and is routed again from its guides,
  # as in the route stage.
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 976 "$cleared nets cleared of their wires."

  # Incremental global routing gives no guides to a net whose pins share one routing cell, such
  # as a buffer beside its load, and the router then leaves the net unrouted without a word.
  # Such a net gets guides on M1 to M3 over its pins.
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] > 0 || [llength [$net getITerms]] < 2} {
      continue
    }
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    set xlo [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $micron}]
    set ylo [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $micron}]
    set xhi [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $micron}]
    set yhi [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $micron}]
    foreach name {M1 M2 M3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $xlo $ylo $xhi $yhi] 0
    }
    incr guided
  }
  utl::info FLW 975 "$guided nets within one routing cell given guides over their pins."

  # DETAILED ROUTING
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  source $::env(PSF_FLOW)/route_markers.tcl
  check_markers $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt $::env(RESULTS_DIR)/5_4_eco_markers.odb

  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {$open != {}} {
    utl::error FLW 977 "[llength $open] nets left without wires, among them [lrange $open 0 9]."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(PSF_ECO_OUTPUT)
