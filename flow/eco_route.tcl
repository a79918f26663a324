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

# The nets that the route stage's markers name.
source $::env(PSF_FLOW)/marker_mend.tcl
set marked [marker_nets [read_markers $::env(REPORTS_DIR)/5_route_drc.rpt]]
utl::info FLW 909 "[llength $marked] nets named by the route stage's markers: [lmap net $marked {$net getName}]"

if {$route_nets != {} || $marked != {}} {
  # WIRES AND GUIDES
  # Every signal net but the clock's loses its wires and all nets are routed globally again, as
  # in the route stage, because incremental global routing of the changed nets alone lays the
  # new buffers' nets along the crowded spine on M2 to M4 and leaves the detailed router far
  # more violations than the route stage had. The clock nets keep their wires and get back the
  # guides that the route stage drew them from, because the repairs were made on those wires. A
  # clock net that a route stage marker names is routed again within those guides.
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
      if {[lsearch -exact $marked $net] >= 0} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    } elseif {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 976 "$cleared nets cleared of their wires, [dict size $clock_guides] clock nets keep their guides."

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
  # A net whose pin the router finds without access point loses its wires and is routed again
  # (route_in_detail), a clock net too. Every clock net whose wires the routing changed is
  # listed, since the timing repairs were made on the old ones.
  set clock_wires [dict create]
  dict for {name guides} $clock_guides {
    dict set clock_wires $name [wire_entries [[$block findNet $name] getWire]]
  }
  set kept $::env(RESULTS_DIR)/5_4_eco_markers.odb
  route_in_detail [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1] $kept
  mend_markers $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_mend $kept

  set changed {}
  dict for {name entries} $clock_wires {
    if {[wire_entries [[$block findNet $name] getWire]] != $entries} {
      lappend changed $name
    }
  }
  set handle [open $::env(REPORTS_DIR)/5_4_eco_clock_wires.rpt w]
  puts $handle [join $changed "\n"]
  close $handle
  utl::info FLW 908 "[llength $changed] of [dict size $clock_wires] clock nets changed by the routing:\
    [lrange $changed 0 9]"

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
