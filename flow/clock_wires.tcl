# CLOCK WIRES HELD DURING ROUTING
# The ECO stage's timing repairs are made on the clock wires of the route stage, so its
# routing must not change them. The detailed router rips up and routes again any regular net
# beside a violation, a clock net too. Each clock net's wire is therefore detached while the
# router runs, and its shapes stand in special wiring of the net, which the router keeps
# clear of and never routes. The same wire objects are attached again afterwards.

# Returns the held nets and their wires, as {net wire} pairs.
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] != "CLOCK" || [$net getWire] == "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
            [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  utl::info FLW 918 "[llength $held] clock nets held with their wires while the router runs."
  return $held
}

# The router reads the guides of every net, and stops on those of a held net (DRT-0218, guide
# not connected to the design), so they are removed after each global routing.
proc drop_held_guides {held} {
  foreach entry $held {
    foreach guide [[lindex $entry 0] getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}

# Gives each held net its own wire back.
proc release_clock_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  utl::info FLW 919 "[llength $held] clock nets got their wires back."
}

# The entries of a wire, to tell whether routing changed it.
proc wire_entries {wire} {
  if {$wire == "NULL"} {
    return {}
  }
  set entries {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}

# The wire entries of every regular clock net that has wires, by net name.
proc clock_wire_entries {} {
  set entries [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] == "CLOCK" && [$net getWire] != "NULL"} {
      dict set entries [$net getName] [wire_entries [$net getWire]]
    }
  }
  return $entries
}

# The names of the nets whose wires differ from the given entries.
proc changed_wires {entries} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name before} $entries {
    set net [$block findNet $name]
    if {$net == "NULL" || [wire_entries [$net getWire]] != $before} {
      lappend changed $name
    }
  }
  return $changed
}
