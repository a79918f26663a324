source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

# NETS TO ROUTE
# The repair sessions left the nets of new, resized and moved cells without wires.
set route_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[$net getSigType] == "CLOCK"} {
      utl::error FLW 929 "Clock net [$net getName] has no wires after the repairs."
    }
    lappend route_nets $net
  }
}
utl::info FLW 974 "[llength $route_nets] nets to route."

# The nets that the route stage's markers name. Markers on a clock net were mended in the
# route stage (flow/top_route_markers.tcl), so these are signal nets, which this session
# routes again anyway.
source $::env(PSF_FLOW)/marker_mend.tcl
set marked [marker_nets [read_markers $::env(REPORTS_DIR)/5_route_drc.rpt]]
utl::info FLW 909 "[llength $marked] nets named by the route stage's markers: [lmap net $marked {$net getName}]"

if {$route_nets != {} || $marked != {}} {
  # WIRES
  # Every signal net loses its wires and all are routed globally again, as in the route stage,
  # because incremental global routing of the changed nets alone lays the new buffers' nets
  # along the crowded spine on M2 to M4 and leaves the detailed router far more violations
  # than the route stage had. The clock nets keep their wires, held as fixed shapes
  # (flow/clock_wires.tcl), because the repairs were made on them.
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 976 "$cleared nets cleared of their wires."

  # The router's pin access runs while the clock nets are regular nets, because the router
  # writes no access point for a pin of a special net and crashed writing them back (signal 11
  # in dbITerm::setAccessPoint on the tile). Detailed routing then reads the stored points.
  pin_access
  source $::env(PSF_FLOW)/clock_wires.tcl
  set clock_wires [clock_wire_entries]
  set held [hold_clock_wires]

  source $::env(FASTROUTE_TCL)
  set congestion $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  file delete $congestion
  global_route -congestion_report_file $congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  set overflows 0
  if {[file exists $congestion]} {
    set handle [open $congestion r]
    set overflows [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  utl::info FLW 968 "$overflows global routing overflows left for the detailed router."
  drop_held_guides $held

  # DETAILED ROUTING
  # A signal net whose pin the router finds without access point loses its wires and is
  # routed again (route_in_detail). A marker that names no signal net, such as one between a
  # held clock wire and a supply, cannot be mended here and stops the stage.
  set kept $::env(RESULTS_DIR)/5_4_eco_markers.odb
  if {[catch {
    route_in_detail [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -no_pin_access -verbose 1] $kept
    mend_markers $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_mend $kept -no_pin_access
  } message]} {
    release_clock_wires $held
    write_db $kept
    error $message
  }
  release_clock_wires $held

  set changed [changed_wires $clock_wires]
  if {$changed != {}} {
    utl::error FLW 908 "[llength $changed] of [dict size $clock_wires] clock nets changed by the routing:\
      [lrange $changed 0 9]"
  }
  utl::info FLW 920 "The [dict size $clock_wires] clock nets kept their wires."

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
