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
# Each SRAM gets a buffer of its own at its clock pin, fed from its column's tap, so that it
# can clock at the early edge of the tile window (EARLY LEAVES below). Its write data,
# address and enable registers clock later in the window, which meets the macro's 50 ps hold
# at the fast corner without hold buffers in the strip beside its pins. On the register tree,
# as up to top-26, 579 of the 1,284 near hold misses at the fast corner were SRAM inputs
# (top-25).
# The macro's clock pin is 25 fF, on which a BUFx4f gave 116 ps of slew at SS (tree-stage
# estimate of a trial on top-29's placement).
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_nets {}
foreach parked $::parked_srams {
  lassign $parked name column
  set clock_pin [[$block findInst $name] findITerm clk]
  set buffer [odb::dbInst_create $block $sram_master sram_clock_[llength $sram_nets]]
  set box [$clock_pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet clock_tap_${column}_out]
  set net [odb::dbNet_create $block sram_clock_[llength $sram_nets]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  lappend sram_nets $net
}
utl::info FLW 955 "[llength $sram_nets] SRAMs on buffers of their own at the column taps."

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
# its clock pin, so that the three stages keep equal clocks. The output synchronizer's flops get
# a fifth, because its last stage still clocked 49 ps before the port registers' mean (routed
# top-35 at SS, against 47.1 ps).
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
  set steps [expr {[string match u_clock_reset.u_output_reset_sync.* [$inst getName]] ? 5 : 4}]
  for {set step 0} {$step < $steps} {incr step} {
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
if {$delayed != 27} {
  utl::error FLW 963 "Put $delayed delay buffers ahead of the reset synchronizers, not 27."
}

# LEAVES BY NEAREST DRIVER
# Within one gated tree the leaf nets at equal depth have equal delay, but the tree builder
# gave some leaves registers up to 115 um away that a sibling leaf's driver stands beside
# (top-24: the write data registers of kernel SRAM 3). Each register moves to the sibling
# leaf at its depth whose driver is nearest, when that saves more than 5 um.
proc leaf_depths {root} {
  set depths [dict create $root 0]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next != "NULL" && ![dict exists $depths $next]} {
          dict set depths $next [expr {[dict get $depths $net] + 1}]
          lappend pending $next
        }
      }
    }
  }
  return $depths
}

proc driver_distance {iterm net} {
  set output [$net getFirstOutput]
  if {$output == "NULL"} {
    return -1
  }
  lassign [inst_centre [$iterm getInst]] x y
  lassign [inst_centre [$output getInst]] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

set tree_roots {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated != "NULL"} {
      lappend tree_roots $gated
    }
  }
}
foreach column {0 1 2 3 4 5 6 7} {
  lappend tree_roots [$block findNet clock_tap_${column}_out]
}
set moved_registers 0
set saving [ord::microns_to_dbu 5]
foreach root $tree_roots {
  set by_depth {}
  dict for {net depth} [leaf_depths $root] {
    # The reset synchronizers keep their own delay chains.
    if {[drives_register $net] && ![string match clock_delay_* [$net getName]]} {
      dict lappend by_depth $depth $net
    }
  }
  dict for {depth nets} $by_depth {
    if {[llength $nets] < 2} {
      continue
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || !([string match SDF* $master] || [string match DFF* $master])} {
          continue
        }
        set best $net
        set best_distance [driver_distance $iterm $net]
        foreach sibling $nets {
          set distance [driver_distance $iterm $sibling]
          if {$distance >= 0 && $distance < $best_distance - $saving} {
            set best $sibling
            set best_distance $distance
          }
        }
        if {$best != $net} {
          $iterm disconnect
          $iterm connect $best
          incr moved_registers
        }
      }
    }
  }
}
utl::info FLW 986 "$moved_registers registers moved to the nearest leaf of their tree."

# WIDE AND HEAVY LEAVES
# The tree builder left leaf nets up to 134 um across in top-24 (the kernel SRAM write data
# registers of SRAM 3 on one BUFx24 net of 115 um), and their clock pins saw up to 147.7 ps of
# slew at TT against 60 ps and clocked 49 ps after the mean. It clusters only nets of about 200
# registers or more, so the leaves of smaller gated nets drove up to 72 registers (top-28: 218
# clock pins over 60 ps at TT, worst 136.9 ps at the kernel loader's word registers). The
# registers of a leaf wider than 40 um or with more than 40 registers are split into groups no
# wider than 20 um and of at most 24 registers, each behind a buffer at its centre.
proc split_group {iterms} {
  set xs [lmap iterm $iterms {lindex [inst_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [inst_centre [$iterm getInst]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ($width + $height <= [ord::microns_to_dbu 20] && [llength $iterms] <= 24)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [inst_centre [$iterm getInst]] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]] \
    [split_group [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]]
}

set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_buffers 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [string match clock_tiles_* [$net getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match SDF* $master] || [string match DFF* $master])} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  set xs [lmap iterm $registers {lindex [inst_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $registers {lindex [inst_centre [$iterm getInst]] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= [ord::microns_to_dbu 40] && [llength $registers] <= 40} {
    continue
  }
  foreach group [split_group $registers] {
    set buffer [odb::dbInst_create $block $leaf_master leaf_split_$leaf_buffers]
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set group_net [odb::dbNet_create $block leaf_split_${leaf_buffers}_out]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    incr leaf_buffers
  }
  incr split_nets
}
utl::info FLW 983 "$split_nets wide or heavy leaf nets split behind $leaf_buffers buffers."

# EARLY LEAVES
# A spine register that clocks well ahead of the tile flops needs hold buffers on every path
# into a tile. Registers of core_clk that clock more than 70 ps before the tile flops' latest
# arrival (the tile clock pins plus the view's max_clock_tree_path), and SRAMs more than
# 95 ps before it, move behind a delay buffer on their clock net, a round at a time, until
# none is early. Late sinks are reported, since nothing here can make them earlier. With
# 80 ps, routed top-24 kept spine flops up to 108 ps ahead of its latest tile flop, against
# 100 ps of skew.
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

# Port registers
# Registers on functional port paths must clock within 47 ps of the mean arrival of all core
# registers at sign-off, and top-24 had one 54 ps early (u_column_3.tile_reset_lower). They
# keep within 30 ps of that mean here. The scan-in, test and reset ports reach nearly every
# register, and sign-off's functional mode holds them still. The scan-out ports are timed in
# functional mode, so the last register of each chain is a port register: four of the eight
# port registers over the limit in top-36e were such (u_kernel_loader.g_word[3].capture at
# 500.5 ps against a mean of 442.4 ps).
# The registers are kept by their database names. The timer's names lack the escapes of the
# database's, so that in top-36e only 16 of the 459 port registers, those without a bus index,
# were found again.
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode|core_rst_n|cfg_rst_n)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
utl::info FLW 984 "[dict size $port_registers] registers on port paths."

# Mean arrival of the core registers, the centre of sign-off's port register skew.
proc core_register_mean {cfg_nets} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [lsearch -exact $cfg_nets [$clock_pin getNet]] >= 0} {
      continue
    }
    set arrival [pin_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival != {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]

# LATE REGISTERS
# The tree builder put two buffer levels below a column copy of a gate, and the registers on
# the last of them clocked 90 ps after the mean of the port registers (routed top-31: column
# 6's seed registers on column 4's copy of their stage gate). A port register more than 30 ps
# after the core registers' mean, a register after the latest tile flop (the tile clock pins
# plus the view's max_clock_tree_path), and a cfg register more than 30 ps after the earliest
# one move to a buffer of their own on the root of their tree (the gate's output, the tap or
# the cfg trunk's end), where they skip the levels between. The latest cfg registers, the zone
# table's, sat three levels below their gate (routed top-31: 455.7 ps against 420 ps). The
# early rounds below then delay whatever this made early.
# The late edge is the latest tile flop, not 100 ps after the earliest one, because the
# spine registers must clock inside the tile window and the SRAMs clock up to 95 ps before its
# late edge. With the older edge, column 5's seed data and retire registers clocked at up to
# 546.3 ps against 486.3 ps for the latest tile flop (top-36e).
# The moves run in rounds, because a new buffer loads its gate and delays the rest of the
# gate's tree. In top-36e's single pass, 23 registers of column 5's gate moved, and 51 others
# of that gate were late afterwards and were left so.
proc tree_root {net} {
  set depth 0
  while {$depth < 8} {
    if {[string match clock_tap_*_out [$net getName]] || [string match clock_cfg_*_out [$net getName]]} {
      return [list $net $depth]
    }
    set output [$net getFirstOutput]
    if {$output == "NULL"} {
      return {}
    }
    set master [[[$output getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $net $depth]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[[$output getInst] findITerm A] getNet]
    incr depth
  }
  return {}
}

# Each late group's buffer stands beside its root's driver, in the direction of its registers,
# and drives the wire to them itself. Placed at the centre of their registers, the buffers left
# the gate's output net reaching up to 26 of them across about 70 x 45 um of the spine, which
# the tree stage's estimate missed (CR-35). They keep out of the trunk row, so that the
# legaliser leaves the trunk cells on it.
set feed_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set trunk_low {}
set trunk_high {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk_[01_]+|tap_[0-7])$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend trunk_low [$box yMin]
    lappend trunk_high [$box yMax]
  }
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set trunk_low [expr {[tcl::mathfunc::min {*}$trunk_low] - 2 * $row_height}]
set trunk_high [expr {[tcl::mathfunc::max {*}$trunk_high] + 2 * $row_height}]

proc beside_driver {driver group trunk_low trunk_high} {
  lassign [inst_centre $driver] driver_x driver_y
  lassign [centroid $group] group_x group_y
  set reach [ord::microns_to_dbu 4]
  set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
  set x $group_x
  set y $group_y
  if {$distance > $reach} {
    set x [expr {$driver_x + ($group_x - $driver_x) * $reach / $distance}]
    set y [expr {$driver_y + ($group_y - $driver_y) * $reach / $distance}]
  }
  if {$y > $trunk_low && $y < $trunk_high} {
    set y [expr {$group_y >= ($trunk_low + $trunk_high) / 2 ? $trunk_high : $trunk_low - [ord::microns_to_dbu 0.27]}]
  }
  return [list $x $y]
}

set late_buffers 0
set late_registers 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set tile_arrivals [lmap pin [get_pins u_tile_*/core_clk] {pin_arrival $pin}]
  set high [expr {[tcl::mathfunc::max {*}$tile_arrivals] + $tile_max}]
  set port_high [expr {[core_register_mean $cfg_nets] + 30.0}]
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net == "NULL" || [string match clock_delay_* [$net getName]]} {
      continue
    }
    set arrival [pin_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival != {}} {
      lappend registers [list $inst $clock_pin $arrival [expr {[lsearch -exact $cfg_nets $net] >= 0}]]
    }
  }
  set cfg_high [expr {[tcl::mathfunc::min {*}[lmap entry $registers {
    expr {[lindex $entry 3] ? [lindex $entry 2] : 1e9}
  }]] + 30.0}]
  set late {}
  set cfg_roots {}
  foreach entry $registers {
    lassign $entry inst clock_pin arrival cfg
    if {$cfg} {
      if {$arrival <= $cfg_high} {
        continue
      }
    } elseif {$arrival <= $high && !([dict exists $port_registers [$inst getName]] && $arrival > $port_high)} {
      continue
    }
    set net [$clock_pin getNet]
    set root [tree_root $net]
    if {$root == {} || [lindex $root 1] < 2} {
      continue
    }
    dict lappend late [[lindex $root 0] getName] $clock_pin
    if {$cfg} {
      dict set cfg_roots [[lindex $root 0] getName] 1
    }
  }
  set moved 0
  dict for {name sinks} $late {
    foreach group [split_group $sinks] {
      set buffer [odb::dbInst_create $block $feed_master late_leaf_$late_buffers]
      $buffer setLocation {*}[beside_driver [[[$block findNet $name] getFirstOutput] getInst] $group \
        $trunk_low $trunk_high]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$block findNet $name]
      set group_net [odb::dbNet_create $block late_leaf_${late_buffers}_out]
      $group_net setSigType CLOCK
      [$buffer findITerm Y] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
        incr moved
      }
      if {[dict exists $cfg_roots $name]} {
        lappend cfg_nets $group_net
      }
      incr late_buffers
    }
  }
  incr late_registers $moved
  utl::info FLW 987 [format "Late round %d: late edge %.1f ps, port registers up to %.1f ps, cfg registers up to %.1f ps: %d late registers moved to the roots of %d trees." \
    $round $high $port_high $cfg_high $moved [dict size $late]]
  if {![dict size $late]} {
    break
  }
}
utl::info FLW 962 "$late_registers late registers on $late_buffers buffers at the roots of their trees."
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set early_buffers 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set tile_arrivals {}
  foreach pin [get_pins u_tile_*/core_clk] {
    lappend tile_arrivals [pin_arrival $pin]
  }
  set tile_pin [tcl::mathfunc::max {*}$tile_arrivals]
  set low [expr {$tile_pin + $tile_max - 70.0}]
  set sram_low [expr {$low - 25.0}]
  set high [expr {$tile_pin + $tile_max}]
  set port_low [expr {[core_register_mean $cfg_nets] - 30.0}]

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
    } elseif {[string match fakeram* $master]} {
      # The delay goes ahead of the SRAM's own buffer, which keeps driving the macro's pin.
      if {$arrival < $sram_low} {
        set sram_buffer [[$net getFirstOutput] getInst]
        set buffer_input [$sram_buffer findITerm A]
        dict lappend early [[$buffer_input getNet] getName] $buffer_input
      }
    } elseif {$arrival < $low || ([dict exists $port_registers [$inst getName]] && $arrival < $port_low)} {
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
  utl::info FLW 972 [format "Round %d: tile clock pins up to %.1f ps, window %.1f to %.1f ps, port registers from %.1f ps, %d early groups delayed, %d sinks late." \
    $round $tile_pin $low $high $port_low [dict size $early] $late]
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
