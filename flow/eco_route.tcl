source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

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
  # WIRES AND GUIDES
  # Every signal net but the clock's loses its wires and all nets are routed globally again, as
  # in the route stage. An ECO router stopped in its third pass on top-29's ECO with DRT-1231 (a
  # pin without access point) on a net that the repairs had not touched and that it had ripped
  # up round a violation, and on top-38's ECO in its first pass. Incremental global routing of
  # only the changed nets put the 647 slew buffers' nets of top-37's ECO on M2 to M4 along the
  # crowded spine for up to 70 um each, and the router's first pass then found 186,414
  # violations, about 150 on each such net, against 33,507 in the route stage.
  # The clock nets keep their wires and get back the guides that the route stage drew them
  # from, because the repairs were made on those wires. Routed again from new global routes,
  # a branch of top-37's kernel loader took 275.9 ps at FF and hold fell from -104.6 to
  # -220.0 ps (CR-36).
  set clock_guides {}
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] == "CLOCK" && [$net getWire] != "NULL"} {
      dict set clock_guides [$net getName] [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
          [$guide isConnectedToTerm]
      }]
    } elseif {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 976 "$cleared nets cleared of their wires, [dict size $clock_guides] clock nets kept."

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

  set restored 0
  dict for {name guides} $clock_guides {
    if {$guides == {}} {
      continue
    }
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
    }
    incr restored
  }
  utl::info FLW 967 "$restored clock nets routed within their route stage guides."

  # The trunk nets get their guides along the trunk row again.
  source $::env(PSF_FLOW)/trunk_guides.tcl
  guide_trunk

  # DETAILED ROUTING
  # A pin without access point (DRT-1231) stopped the router on kept wires before. The clock
  # nets then lose theirs too and are routed again within the same guides.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    utl::warn FLW 966 "Detailed routing stopped on DRT-1231 with the clock wires kept, so the clock nets are routed again."
    foreach name [dict keys $clock_guides] {
      set net [$block findNet $name]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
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
