# ROUTING MARKER MEND
# Markers that the router leaves are mended on the routed database: the nets that they name are
# routed again in detail, and the router's own report of that session is the verdict. The
# router's checker alone (drt::check_drc) is not used, because on the routed tile it reports
# markers that the router's passes accept and that sign-off's DRC passes.

# Markers of a report of the router: a list of {type sources layer box}.
proc read_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 990 "The router's report $report is missing."
  }
  set handle [open $report r]
  set markers {}
  set type ""
  set sources ""
  set layer ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> value]} {
      set type [string trim $value]
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> value]} {
      set sources [string trim $value]
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $sources $layer [list $x1 $y1 $x2 $y2]]
    } elseif {[string trim $line] != ""} {
      close $handle
      utl::error FLW 902 "Line not understood in $report: $line"
    }
  }
  close $handle
  return $markers
}

# The net of a pin that the router names, as inst/pin.
proc pin_net {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst == "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm == "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Runs detailed_route with the given arguments. The router may stop on a pin without access
# point (DRT-1231), also on a net that it ripped up round a violation. That net alone then
# loses its wires and the router runs again, up to six times. Returns the names of the nets
# that lost their wires so.
proc route_in_detail {route_args kept_database} {
  set cleared {}
  set report [lindex $route_args [expr {[lsearch $route_args -output_drc] + 1}]]
  for {set round 1} {1} {incr round} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $cleared
    }
    if {$message != "DRT-1231" || $round == 6
        || ![regexp {Pin (\S+) does not have access point} $log -> pin]
        || [set net [pin_net $pin]] == "NULL" || [$net getWire] == "NULL"} {
      write_db $kept_database
      utl::error FLW 905 "The router stopped in round $round: $message"
    }
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
    utl::warn FLW 906 "The router found no access point at $pin: net [$net getName] loses its wires, and\
      the router runs again."
  }
}

# The signal nets that the markers name.
proc marker_nets {markers} {
  set block [ord::get_db_block]
  set nets {}
  foreach marker $markers {
    foreach source [split [lindex $marker 1] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net != "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Mends the markers of a routing report on the loaded, routed database. The signal nets that
# the markers name lose their wires and are routed again within their guides, up to three
# times while markers are left. Stops with FLW-0991 when a marker is left, writing the
# database under kept_database for the diagnosis. Further arguments go to the router.
proc mend_markers {report prefix kept_database args} {
  set markers [read_markers $report]
  if {$markers == {}} {
    utl::info FLW 992 "No routing marker left."
    return
  }
  set count [llength $markers]
  for {set round 1} {$round <= 3} {incr round} {
    foreach marker $markers {
      utl::info FLW 903 "Marker to mend, round $round: [join $marker {; }]"
    }
    set nets [marker_nets $markers]
    if {$nets == {}} {
      break
    }
    foreach net $nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 904 "[llength $nets] nets lose their wires: [lmap net $nets {$net getName}]"
    route_in_detail [list -output_drc ${prefix}_${round}_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1 {*}$args] $kept_database
    set markers [read_markers ${prefix}_${round}_drc.rpt]
    if {$markers == {}} {
      utl::info FLW 907 "$count routing markers mended in $round rounds, none left."
      return
    }
  }
  write_db $kept_database
  utl::error FLW 991 "[llength $markers] routing markers left after the mend, among them:\
    [join [lrange $markers 0 4] {; }]."
}
