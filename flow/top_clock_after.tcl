# Nets reached from a clock net through buffers alone, so never behind a clock gate.
proc buffered_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc drives_register {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match SDF* $master] || [string match DFF* $master] ||
        [string match ICG* $master])} {
      return 1
    }
  }
  return 0
}

# Moves a clock pin to the candidate net whose driver is nearest to it.
proc hang_on_nearest {iterm candidates} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance -1
  foreach net $candidates {
    set output [$net getFirstOutput]
    if {$output == "NULL"} {
      continue
    }
    lassign [[$output getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  utl::info FLW 954 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [ord::dbu_to_microns $best_distance] um from its driver."
}

set block [ord::get_db_block]

# FORWARDED CLOCK
# The cfg_clk pin's buffer goes back on the cfg tree, at the leaf nearest to it, so that the
# pin sees the clock as the cfg registers do.
set pin_buffer [$block findInst [lindex $::cfg_pin_buffer 0]]
set divider_gate [$block findInst u_clock_reset.u_clock_divider.u_clock_gate]
hang_on_nearest [$pin_buffer findITerm A] [buffered_nets [[$divider_gate findITerm GCLK] getNet]]

# SRAM CLOCKS
# Each SRAM goes on the nearest net of its column's register tree, which feeds the column's
# clock gates and its free-running registers.
foreach parked $::parked_srams {
  lassign $parked name column
  set candidates {}
  foreach net [buffered_nets [$block findNet clock_tap_${column}_out]] {
    if {[drives_register $net]} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 955 "Column $column has no register tree for $name."
  }
  hang_on_nearest [[$block findInst $name] findITerm clk] $candidates
}

# RELEASE
# The trunk and divider cells were FIRM only for the tree build. Repair may resize them, so
# the legaliser must be free to move them again.
foreach name $::firm_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# RESET SYNCHRONIZER CLOCKS
# The synchronizers' flops are the top's only registers without a clock gate, so the tree
# reaches them about 120 ps before the gated registers beside them (top-18 at SS). The last
# stages of the core and output synchronizers gate the ready and valid outputs, and port
# registers must clock near the mean arrival. Each of their flops gets four buffers ahead of
# its clock pin, so that the three stages keep equal clocks.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match u_clock_reset.u_core_reset_sync.stages* [$inst getName]] &&
      ![string match u_clock_reset.u_output_reset_sync.stages* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  for {set step 0} {$step < 4} {incr step} {
    set name "clock_delay_${delayed}"
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr delayed
  }
  $clock_pin disconnect
  $clock_pin connect $net
}
if {$delayed != 24} {
  utl::error FLW 963 "Put $delayed delay buffers ahead of the reset synchronizers, not 24."
}

# EARLY LEAVES
# A spine register that clocks well ahead of the tile flops needs hold buffers on every path
# into a tile. Registers and SRAMs of core_clk that clock more than 80 ps before the tile
# flops' latest arrival (the tile clock pins plus the view's max_clock_tree_path) move behind a
# delay buffer on their clock net, a round at a time, until none is early. Late sinks are
# reported, since nothing here can make them earlier.
set view [open $::env(PSF_TILE_VIEWS)/psf_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
  utl::error FLW 971 "No clock tree paths in the tile's slow view."
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return {}
  }
  return $arrival
}

# The cfg tree is balanced on its own and keeps its sinks.
set cfg_nets [buffered_nets [[$divider_gate findITerm GCLK] getNet]]
set pending $cfg_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      foreach gated [buffered_nets [[$inst findITerm GCLK] getNet]] {
        if {[lsearch -exact $cfg_nets $gated] < 0} {
          lappend cfg_nets $gated
          lappend pending $gated
        }
      }
    }
  }
}

set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set early_buffers 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set tile_arrivals {}
  foreach pin [get_pins u_tile_*/core_clk] {
    lappend tile_arrivals [pin_arrival $pin]
  }
  set tile_pin [tcl::mathfunc::max {*}$tile_arrivals]
  set low [expr {$tile_pin + $tile_max - 80.0}]
  set high [expr {[tcl::mathfunc::min {*}$tile_arrivals] + $tile_min + 100.0}]

  # Early sinks by clock net
  set early {}
  set late 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      set clock_pin [$inst findITerm CLK]
    } elseif {[string match fakeram* $master]} {
      set clock_pin [$inst findITerm clk]
    } else {
      continue
    }
    set net [$clock_pin getNet]
    if {$net == "NULL" || [lsearch -exact $cfg_nets $net] >= 0} {
      continue
    }
    set arrival [pin_arrival [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]]
    if {$arrival == {}} {
      continue
    }
    if {$arrival > $high} {
      incr late
    } elseif {$arrival < $low} {
      dict lappend early [$net getName] $clock_pin
    }
  }

  dict for {name sinks} $early {
    set buffer [odb::dbInst_create $block $delay_master early_delay_$early_buffers]
    $buffer setLocation {*}[centroid $sinks]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $name]
    set delayed_net [odb::dbNet_create $block early_delay_${early_buffers}_out]
    $delayed_net setSigType CLOCK
    [$buffer findITerm Y] connect $delayed_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    incr early_buffers
  }
  utl::info FLW 972 [format "Round %d: tile clock pins up to %.1f ps, window %.1f to %.1f ps, %d early groups delayed, %d sinks late." \
    $round $tile_pin $low $high [dict size $early] $late]
  if {![dict size $early]} {
    break
  }
}
utl::info FLW 973 "$early_buffers delay buffers ahead of early sinks."

# EARLY CFG LEAVES
# The cfg registers behind a gate with a few loads clock up to 105 ps before those of the
# zone table, which take three buffer levels behind their gate (top-21, routed at SS). Sinks
# more than 60 ps ahead of the latest cfg register move behind a delay buffer, a round at a
# time, so that the cfg skew stays within 80 ps.
set cfg_buffers 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach net $cfg_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match SDF* $master] && ![string match DFF* $master]} {
        continue
      }
      set arrival [pin_arrival [get_pins [[$iterm getInst] getName]/CLK]]
      if {$arrival != {}} {
        lappend arrivals [list $iterm $arrival [$net getName]]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set low [expr {$latest - 60.0}]
  set early {}
  foreach entry $arrivals {
    lassign $entry iterm arrival name
    if {$arrival < $low} {
      dict lappend early $name $iterm
    }
  }
  dict for {name sinks} $early {
    set buffer [odb::dbInst_create $block $delay_master cfg_delay_$cfg_buffers]
    $buffer setLocation {*}[centroid $sinks]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $name]
    set delayed_net [odb::dbNet_create $block cfg_delay_${cfg_buffers}_out]
    $delayed_net setSigType CLOCK
    [$buffer findITerm Y] connect $delayed_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    lappend cfg_nets $delayed_net
    incr cfg_buffers
  }
  utl::info FLW 980 [format "cfg round %d: registers at %.1f to %.1f ps, %d early groups delayed." \
    $round $earliest $latest [dict size $early]]
  if {![dict size $early]} {
    break
  }
}
utl::info FLW 981 "$cfg_buffers delay buffers ahead of early cfg registers."

# ELECTRICAL REPAIR
# The column copies of a clock gate share its enable and test-enable nets, which therefore
# cross several columns after the gates are copied. In top-18 they kept slews of up to 1.9 ns,
# because no repair ran between the copy and routing.
estimate_parasitics -placement
repair_design
