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

  # Incremental global routing gives no guides to a net whose pins share one routing cell, such
  # as a buffer beside its load, and the router then leaves the net unrouted without a word.
  # Such a net gets guides on M1 to M3 over its pins.
  set guided 0
  foreach net $route_nets {
    if {[llength [$net getGuides]] > 0} {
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
  # On a routed database the router rips up and routes again every net in its first iteration,
  # but it lays nearly all untouched nets back where they were as long as their wires are its
  # own, never rewritten by an extraction: it changed 3 of 375 on ORFS's gcd and 265 of 15,789
  # on the tile. Freezing those nets as special nets, with their guides set aside, did not
  # hold them: 76 of 283 changed on gcd.
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  set open {}
  foreach net $route_nets {
    if {[$net getWire] == "NULL"} {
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
