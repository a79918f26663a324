source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_INPUT) 5_route.sdc
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Parasitics come from the SPEF of a session of their own, since extraction here would
# rewrite every wire of the database that this session writes. Placement estimates serve only
# the nets that the repairs make or change. The flow constraints are read after the
# parasitics, because the port budgets count from a clock arrival that includes wire delay.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/[file rootname $::env(PSF_ECO_INPUT)].spef
set ::clock_tree_built 1
source $::env(PSF_SDC_FLOW)
set_propagated_clock [all_clocks]

# TILE OUTPUTS
# Flat timing through both levels read hold at FF 11.1 ps worse than the top alone through the
# tile's views on the tiles' retire outputs into the column registers (top-29e: -3.1 ps flat,
# +8.0 ps here). The registers that a tile output reaches take a hold uncertainty 12 ps above
# the clocks' 8 ps, so that the repair covers the difference. An uncertainty set on a clock pin
# replaces the clock's own, it does not add to it (OpenSTA, seen on the tile's netlist).
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
set tile_clock_pins {}
foreach path_end [find_timing_paths -path_delay min -from $tile_outputs -slack_max 50 \
  -group_path_count 20000 -endpoint_path_count 1] {
  set register [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  if {[get_pins -quiet $register/CLK] != {}} {
    lappend tile_clock_pins $register/CLK
  }
}
set tile_clock_pins [lsort -unique $tile_clock_pins]
if {$tile_clock_pins != {}} {
  # The path ends found above are freed here, since the constraints change.
  set_clock_uncertainty -hold 20 [get_pins $tile_clock_pins]
}
utl::info FLW 989 "[llength $tile_clock_pins] registers within 50 ps of a hold miss behind tile outputs\
  take 20 ps of hold uncertainty."
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# REPAIR
# The global router follows every cell change once the database holds guides, but reads the
# guides only when first asked for them: the first resized cell crashed it (signal 11 in
# addDirtyNet). Asking whether it has routes makes it read them.
grt::have_routes
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# CLOCK WIRES
# The resizer destroys the wires of every net on a cell that it resizes, a clock net too (six
# leaf nets of the tile in a probe with a setup margin of 150 ps). The clock wires are
# detached for the repairs and attached again after them, once the clock cells have their
# masters back (CLOCK CELLS below).
set clock_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] == "CLOCK" && [$net getWire] != "NULL"} {
    set wire [$net getWire]
    $wire detach
    lappend clock_wires [list $net $wire]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# On top-18 the clock-gate enables missed setup with slews of 0.8 to 1.9 ns on unbuffered
# nets, so slew and load are repaired before setup. Setup is then repaired by sizing alone,
# which leaves the nets as they are. Pin swapping crashed on top-18, and buffering made the
# worst setup slack of ORFS's gcd worse.
# Slew and load take the flow's margins, as in the earlier stages. Without them the session
# repaired 173 slew misses on routed top-36 and sign-off still found 134 on top-36e, where the
# new and rerouted wires came out above this session's figures.
# The cells on clock nets are marked dont-touch for the slew, load and setup repairs, which
# would otherwise size registers and gates on the clock wires (42 registers on top-40's slow
# session, all given back their masters afterwards). The mark is taken off again for the hold
# repair, which inserts no hold buffer at a dont-touch cell's input (RSZ-3009 on the tile's
# placed registers).
set clock_cells {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] == "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $before [[$iterm getInst] getName]]} {
        lappend clock_cells [[$iterm getInst] getName]
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
if {![env_var_equals PSF_ECO_SETUP 0]} {
  foreach name $clock_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  repair_design_helper
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  foreach name $clock_cells {
    [$block findInst $name] setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose

# HOLD MISSES LEFT BY THE RESIZER
# The resizer gives up on a hold miss when the endpoint's own setup slack leaves no room for a
# buffer beside it (RSZ-0064). Such a miss gets buffers further back along its hold path, on
# the first input pin whose setup slack covers the delay still missing.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_room [expr {$::env(SETUP_SLACK_MARGIN) + 20}]
set micron [$block getDbUnitsPerMicron]
set mended 0
# Only real misses are taken here, because the resizer leaves endpoints between 0 and the margin
# (RSZ-0064), and inserting buffers for those crashed the timer (signal 6 in top-24's ECO stage).
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
  -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  for {set round 0} {$round < 16} {incr round} {
    set worst [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    set need [expr {$hold_margin - [get_property $worst slack]}]
    if {$need <= 0} {
      break
    }
    set load {}
    foreach point [lreverse [lrange [get_property $worst points] 1 end]] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm != "NULL" && [$iterm isInputSignal] && [get_property $pin slack_max] > $setup_room + $need} {
        set load $pin
        break
      }
    }
    if {$load == {}} {
      utl::warn FLW 970 "No pin with setup slack for the hold miss at [get_full_name $endpoint]."
      break
    }
    # Without -buffer_name, insert_buffer crashed in makeNewInstName (signal 11).
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [list $load] \
      -buffer_name eco_hold_${corner}_$mended -net_name eco_hold_${corner}_net_$mended \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr mended
  }
}
utl::info FLW 971 "$mended buffers on hold paths that the resizer left."
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# CLOCK CELLS
# A cell on a clock net that the repairs resized still gets its master back here, so that the
# clock wires that these repairs are timed on reach the routed layout unchanged
# (flow/clock_wires.tcl). Its data pins keep the buffers that the repairs put on them.
set reverted 0
foreach name $clock_cells {
  set inst [$block findInst $name]
  set master [lindex [dict get $before $name] 0]
  if {[[$inst getMaster] getName] != $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
  }
}
utl::info FLW 921 "$reverted of [llength $clock_cells] cells on clock nets resized by the repairs got their masters back."
foreach entry $clock_wires {
  lassign $entry net wire
  $wire attach $net
}
utl::info FLW 928 "[llength $clock_wires] clock nets got their wires back after the repairs."

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move. Where a new cell finds
# no gap wide enough among them (DPL-0036 on ORFS's gcd, filled densely), all cells are
# legalised again unlocked, and the cells that move count as changed.
# New cells keep one site clear on each side. Hold buffers abutting a scan flop on both sides
# left its SE pin without an access point, and the routing session stopped (DRT-1231, top-23
# ECO trial).
set locked {}
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_insts $inst
  } elseif {[lindex [dict get $before $name] 0] == [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$new_insts != {}} {
  set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 1 -right 1
}
# Cells that slew repair put over a tile move into the spine first (flow/spine_buffers.tcl),
# and the reach is 60 um each way for the rest (DPL-0036 in top-32's global routing stage).
source $::env(PSF_FLOW)/spine_buffers.tcl
move_cells_off_tiles
set failed [catch {detailed_placement -max_displacement {60 60}} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  utl::warn FLW 978 "Legalisation around locked cells failed ($message), legalising all cells but the clock's."
  foreach name $clock_cells {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement {60 60}
  foreach name $clock_cells {
    [$block findInst $name] setPlacementStatus [lindex [dict get $before $name] 4]
  }
}
check_placement

# CHANGED CELLS
# The nets of new, resized and moved cells lose their wires, which tells the routing session
# what to route and keeps the next corner's SPEF free of wires that no longer fit the netlist.
set new_cells 0
set changed 0
set unrouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[lrange [dict get $before $name] 0 3] == [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]} {
    continue
  }
  incr changed
  if {[lsearch -sorted -exact $clock_cells $name] >= 0} {
    utl::error FLW 926 "Cell $name on a clock net was changed by the repair."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
}

# NEIGHBOURS OF NEW CELLS
# The routing session stopped on a pin of a scan flop between two new hold buffers, whose net
# kept its old wire (DRT-1231 at kernel_write_data[117]/SE in top-23's ECO trial, with or
# without a free site beside the buffers). The signal nets of every cell within two sites of a
# new cell are therefore routed again too.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set gap 108
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if {$other == $inst || $high < [$box xMin] - $gap || $low > [$box xMax] + $gap} {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
}
utl::info FLW 982 "$neighbours cells beside new cells; their signal nets are routed again."
utl::info FLW 972 "At the $corner corner: $new_cells new cells, [expr {$changed - $new_cells}] resized or\
  moved cells, wires of $unrouted nets removed."

write_db $::env(RESULTS_DIR)/$::env(PSF_ECO_OUTPUT)
