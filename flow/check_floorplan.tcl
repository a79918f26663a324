# Holds a placed or final database to the floor-plan and scan targets of its level. Run as
#   openroad -exit -no_splash flow/check_floorplan.tcl
# with PSF_CHECK_LEVEL (tile or top) and PSF_CHECK_ODB set, and PSF_CHECK_STAGE=final for a
# routed database. Prints one line for each finding and exits 1 if there is any.
read_db $::env(PSF_CHECK_ODB)
set level $::env(PSF_CHECK_LEVEL)
set stage [expr {[info exists ::env(PSF_CHECK_STAGE)] ? $::env(PSF_CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  puts "FINDING: PSF_CHECK_STAGE is $stage, not placed or final"
  exit 1
}
set block [ord::get_db_block]
set failures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FINDING: $message"
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Edge of the die that a pin lies on, or "inside".
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set occupied [expr {$occupied + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $occupied / $core_area}]

# SCAN CHAINS
# Follows each chain from its scan input port through scan flops (SI in, QN out) and
# buffers or inverters, and, at the top, through a tile's own chain.
proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Everything that continues a chain from this net: scan inputs, tile scan inputs and scan
# output ports, reached through any number of buffers and inverters. The search has no depth
# limit, because hold repair leaves runs of seven to thirteen buffers on some scan links of
# the routed top, and a limit of five stages reported four whole chains as broken.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen([$net getId]) 1
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI" && [string match SDF* [$master getName]] || [$master isBlock] && $pin == "scan_in"} {
        lappend found [list pin $iterm]
      } elseif {[is_buffer $master] || [string match DLL* [$master getName]] && $pin == "D"} {
        set output [$inst findITerm [expr {[is_buffer $master] ? "Y" : "Q"}]]
        if {$output == "NULL" || [$output getNet] == "NULL" || [info exists seen([[$output getNet] getId])]} {
          continue
        }
        set seen([[$output getNet] getId]) 1
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# Returns the flops passed (one million for each tile) and the port reached, or where the
# chain stops.
proc follow_chain {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return [list 0 none]
  }
  set net [$bterm getNet]
  set flops 0
  array set passed {}
  while {1} {
    set found [chain_loads $net]
    if {![llength $found]} {
      return [list $flops "no scan input after net [$net getName]"]
    }
    if {[llength $found] > 1} {
      return [list $flops "[llength $found] scan inputs after net [$net getName]"]
    }
    lassign [lindex $found 0] kind load
    if {$kind == "port"} {
      return [list $flops [$load getName]]
    }
    set inst [$load getInst]
    if {[info exists passed([$inst getName])]} {
      return [list $flops "[$inst getName] a second time"]
    }
    set passed([$inst getName]) 1
    if {[[$inst getMaster] isBlock]} {
      set output [$inst findITerm scan_out]
      incr flops 1000000
    } else {
      set output [$inst findITerm QN]
      incr flops
    }
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      return [list $flops "an open output of [$inst getName]"]
    }
    set net [$output getNet]
  }
}

# The reset synchronizers assert without a clock, and no scan flop of the kit has an
# asynchronous reset, so their three stages are the only plain flops allowed. The top's scan
# lockup latches are the only latches.
set plain_flops 0
set synchronizer_flops 0
set scan_flops 0
set lockup_latches 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {$level == "top" && [string match DLL* $name] && [string match scan_lockup_* [$inst getName]]} {
    incr lockup_latches
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    if {[string match *_reset_sync.stages* [$inst getName]]} {
      incr synchronizer_flops
    } else {
      incr plain_flops
    }
  }
}

if {$level == "tile"} {
  # TILE: SQUARE AT 52%
  # The routed tile must lie within two points of 52%. The placed tile comes about six points
  # lower, because the tree, hold repair and routing repair add 250 um2 (run tile-9).
  if {abs($die_width - $die_height) > 0.3} {
    fail [format "tile is %.2f x %.2f um, not square" $die_width $die_height]
  }
  set utilization_low [expr {$stage == "final" ? 50.0 : 44.0}]
  set utilization_high [expr {$stage == "final" ? 54.0 : 50.0}]
  if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "tile utilization %.1f%% is outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
  }

  # TILE: PINS ON THE SPINE EDGE, M5 AT MOST
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    set edge [pin_edge $bterm $die]
    if {$edge != "north"} {
      fail "tile pin [$bterm getName] is on the $edge edge"
    }
    foreach layer [pin_layers $bterm] {
      if {[layer_number $layer] > 5} {
        fail "tile pin [$bterm getName] is on $layer"
      }
    }
  }

  # TILE: ONE CHAIN THROUGH EVERY FLOP
  if {$plain_flops || $synchronizer_flops} {
    fail "$plain_flops flops of the tile are not scan flops"
  }
  lassign [follow_chain $block scan_in] count end
  if {$end != "scan_out" || $count != $scan_flops} {
    fail "tile chain from scan_in reaches $end through $count of $scan_flops scan flops"
  }
  set summary [format "%s tile %.2f x %.2f um (sides %.3f), utilization %.1f%%, %d scan flops in one chain" \
    $stage $die_width $die_height [expr {$die_width / $die_height}] $utilization $scan_flops]
} else {
  # TOP: OUTLINE NEAR 7:2
  # About 7:2 is taken as an aspect of at least 3.33, the figure behind the specification's
  # outline area, and at most 4.0.
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < 3.33 || $aspect > 4.0} {
    fail [format "outline aspect %.2f is not within 3.33 to 4.0" $aspect]
  }

  # TOP: TILES IN TWO ROWS, LOWER R0, UPPER MX ABOVE, CHANNELS AT MOST 10 UM
  set channels {}
  for {set column 0} {$column < 8} {incr column} {
    set lower [$block findInst u_tile_$column]
    set upper [$block findInst u_tile_[expr {$column + 8}]]
    if {$lower == "NULL" || $upper == "NULL"} {
      fail "tile column $column is missing"
      continue
    }
    if {[$lower getOrient] != "R0"} {
      fail "u_tile_$column is [$lower getOrient], not R0"
    }
    if {[$upper getOrient] != "MX"} {
      fail "u_tile_[expr {$column + 8}] is [$upper getOrient], not MX"
    }
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if {[$lower_box xMin] != [$upper_box xMin] || [$upper_box yMin] <= [$lower_box yMax]} {
      fail "u_tile_[expr {$column + 8}] is not directly above u_tile_$column"
    }
    if {$column > 0} {
      set west_box [[$block findInst u_tile_[expr {$column - 1}]] getBBox]
      set channel [um [expr {[$lower_box xMin] - [$west_box xMax]}]]
      lappend channels [format %.2f $channel]
      if {$channel > 10.0 || $channel < 0.0} {
        fail [format "channel west of u_tile_%d is %.2f um" $column $channel]
      }
    }
  }
  set spine_low [[[$block findInst u_tile_0] getBBox] yMax]
  set spine_high [[[$block findInst u_tile_8] getBBox] yMin]

  # TOP: SRAMS ROTATED IN THE SPINE
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] == "psf_tile"} {
      continue
    }
    incr srams
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
      fail "[$inst getName] is [$inst getOrient], not rotated"
    }
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      fail "[$inst getName] is not inside the spine"
    }
  }
  if {$srams != 8} {
    fail "$srams SRAMs placed, not 8"
  }

  # TOP: KEEP-OUTS
  # No standard cell may overlap a tile or an SRAM.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro_box $macro_boxes {
      if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
          [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "$intruders standard cells overlap a tile or an SRAM"
  }

  # TOP: PINS BY INTERFACE AND EDGE
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(rgn_|s_axi_|cfg_clk|core_rst_n|cfg_rst_n)} $name]} {
      set wanted west
      set layers {M4 M6}
    } elseif {[regexp {^ill_} $name]} {
      set wanted east
      set layers {M4 M6}
    } else {
      set wanted south
      set layers {M5 M7}
    }
    set edge [pin_edge $bterm $die]
    if {$edge != $wanted} {
      fail "pin $name is on the $edge edge, not $wanted"
    }
    foreach layer [pin_layers $bterm] {
      if {$layer ni $layers} {
        fail "pin $name is on $layer, not on [join $layers { or }]"
      }
    }
  }
  set clock_box [[$block findBTerm core_clk] getBBox]
  set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  set channel_west [um [[[$block findInst u_tile_3] getBBox] xMax]]
  set channel_east [um [[[$block findInst u_tile_4] getBBox] xMin]]
  if {$clock_x < $channel_west || $clock_x > $channel_east} {
    fail [format "core_clk pin at x = %.2f um is not in the channel between tiles 3 and 4" $clock_x]
  }

  # TOP: SIXTEEN CHAINS, EACH THROUGH ITS TILE
  if {$plain_flops} {
    fail "$plain_flops flops of the top are not scan flops"
  }
  set chained 0
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [follow_chain $block "scan_in\[$chain\]"] count end
    if {$end != "scan_out\[$chain\]" || $count < 1000000} {
      fail "chain $chain from scan_in\[$chain\] reaches $end and passes [expr {$count / 1000000}] tiles"
    }
    incr chained [expr {$count % 1000000}]
  }
  # The reset synchronizers' own flops are the only ones outside the chains.
  if {$chained != $scan_flops} {
    fail "the chains hold $chained of $scan_flops scan flops of the top"
  }
  if {$lockup_latches != 16} {
    fail "$lockup_latches scan lockup latches, not 16"
  }
  if {$synchronizer_flops != 12} {
    fail "$synchronizer_flops reset synchronizer flops, not 12"
  }
  set summary [format "%s top %.2f x %.2f um (aspect %.2f), channels %s um, utilization %.1f%%, %d SRAMs, %d scan flops and %d lockup latches in 16 chains" \
    $stage $die_width $die_height $aspect [join $channels " "] $utilization $srams $scan_flops $lockup_latches]
}

# ROUTING LAYERS
# The flow's own setting, as make passes it to the run.
set top_layer [expr {$level == "tile" ? 5 : 7}]
if {[info exists ::env(MAX_ROUTING_LAYER)] && [layer_number $::env(MAX_ROUTING_LAYER)] > $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), above M$top_layer"
}

# VERDICT
puts $summary
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
