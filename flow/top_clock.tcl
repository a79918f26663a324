# CLOCK WIRE ESTIMATE
# The trunk runs on M6 and the leaves on M4 and M5, all near 12 to 20 ohm/um, not the
# platform's 51.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set ::firm_cells {}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set core_net [[$block findBTerm core_clk] getNet]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The tree builder moves the drivers of the nets that it builds towards their sinks, and the
# trunk and divider cells must stay where they are drawn. They are put on the site grid of
# the row at y and made FIRM, and the legaliser moves other cells out of their way.
proc place_firm {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      $inst setLocation $x [$box yMin]
      $inst setOrient [$row getOrient]
      $inst setPlacementStatus FIRM
      lappend ::firm_cells [$inst getName]
      return
    }
  }
  utl::error FLW 952 "No row at y = [ord::dbu_to_microns $y] for [$inst getName]."
}

proc new_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  place_firm $buffer [expr {$x - [$master getWidth] / 2}] $y
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# COLUMN TAPS
# Column k holds tiles k and k+8 and the spine logic between them. Its tap sits at the
# column's centre in the row just above the lower tile, and the trunk buffers share that row,
# so that the H-tree's branches are equal by construction.
set column_x {}
for {set column 0} {$column < 8} {incr column} {
  lappend column_x [lindex [inst_centre [$block findInst u_tile_$column]] 0]
}
set trunk_y [expr {[[[$block findInst u_tile_0] getBBox] yMax] + [ord::microns_to_dbu 1.08]}]
set upper_branch_y [expr {[[[$block findInst u_tile_8] getBBox] yMin] - [ord::microns_to_dbu 1.35]}]
set centre_x [expr {([lindex $column_x 3] + [lindex $column_x 4]) / 2}]

# TRUNK
# The root stands above core_clk's pin, in the channel between tiles 3 and 4.
set root_net [new_clock_buffer clock_root $trunk_master $centre_x $trunk_y $core_net]
set taps {}
foreach half {0 1} {
  set half_x [expr {([lindex $column_x [expr {4 * $half + 1}]] + [lindex $column_x [expr {4 * $half + 2}]]) / 2}]
  set half_net [new_clock_buffer clock_trunk_$half $trunk_master $half_x $trunk_y $root_net]
  foreach quarter {0 1} {
    set first [expr {4 * $half + 2 * $quarter}]
    set quarter_x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
    set quarter_net [new_clock_buffer clock_trunk_${half}_$quarter $trunk_master $quarter_x $trunk_y $half_net]
    foreach column [list $first [expr {$first + 1}]] {
      lappend taps [new_clock_buffer clock_tap_$column $trunk_master [lindex $column_x $column] $trunk_y $quarter_net]
      # The column's two tiles get branches of their own, left out of the tree builder. A
      # branch is one buffer deeper than the tap, so that the tile flops clock in the middle of
      # the spine registers below the tap rather than at their early edge (top-22 trial: tile
      # flops at 478 to 534 ps, spine registers mostly at 480 to 590 ps at SS). Each tile has
      # its own last buffer beside its clock pin, because from one buffer beside the lower tile
      # the upper tile clocked 28 ps later (top-21 at SS).
      set branch_x [expr {[lindex $column_x $column] + [ord::microns_to_dbu 4.0]}]
      set branch_net [new_clock_buffer clock_tiles_branch_$column $trunk_master $branch_x $trunk_y $quarter_net]
      set branch_x [expr {$branch_x + [ord::microns_to_dbu 3.0]}]
      new_clock_buffer clock_tiles_$column $trunk_master $branch_x $trunk_y $branch_net
      new_clock_buffer clock_tiles_[expr {$column + 8}] $trunk_master $branch_x $upper_branch_y $branch_net
    }
  }
}
set taps [lsort -dictionary $taps]

# TRUNK ROUTING RULE
# A wide rule on the trunk's own nets, on M6 and M7 only. Double-width M4 and M5 pieces near
# the trunk buffers broke the Rect Only rule: 90 of the 94 violations left after top-28's tenth
# routing pass, all on the trunk nets. Double width itself is illegal on M6 and M7, whose
# widths may not be even multiples of the minimum (M6.W.3, 18 markers on routed top-29), so the
# rule takes the next width of the layers' width table, 0.16 um, at the spacing that the
# spacing table asks of wide wires.
create_ndr -name clock_trunk -spacing {M6 0.072 M7 0.072} -width {M6 0.16 M7 0.16}
foreach name {clock_root_out clock_trunk_0_out clock_trunk_1_out clock_trunk_0_0_out clock_trunk_0_1_out \
    clock_trunk_1_0_out clock_trunk_1_1_out} {
  assign_ndr -ndr clock_trunk -net $name
}

# DIVIDER AT THE ROOT
# cfg_clk is made at the root, so its tree starts as early as the trunk. The divider's gate and
# its phase register move beside the root buffer.
set divider_gate [$block findInst u_clock_reset.u_clock_divider.u_clock_gate]
if {$divider_gate == "NULL"} {
  utl::error FLW 964 "No clock gate u_clock_reset.u_clock_divider.u_clock_gate."
}
set cfg_output [[$divider_gate findITerm GCLK] getNet]

# The scan flop of the phase register has only an inverted output, so an inverter, or a buffer
# from placement repair, may sit between it and the gate's enable. They move too.
set divider_cells [list $divider_gate]
set phase_register NULL
set net [[$divider_gate findITerm ENA] getNet]
for {set level 0} {$level < 4 && $phase_register == "NULL"} {incr level} {
  set output [$net getFirstOutput]
  if {$output == "NULL"} {
    break
  }
  set driver [$output getInst]
  set master [[$driver getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set phase_register $driver
  } elseif {[string match INV* $master] || [string match BUF* $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
  lappend divider_cells $driver
}
if {$phase_register == "NULL"} {
  utl::error FLW 965 "The enable of [$divider_gate getName] does not come from a register through buffers\
    and inverters."
}

# The gate is sized up, because the tree builder sizes nothing ahead of the cfg trunk.
set gate_master [$db findMaster [regsub {^ICGx[0-9]+_} [[$divider_gate getMaster] getName] ICGx4_]]
if {$gate_master != "NULL"} {
  $divider_gate swapMaster $gate_master
}

# The phase register also feeds the cfg phase logic in the spine. Those loads move behind a
# buffer of their own, so that the register and the enable path see only the short wires
# beside the root.
set phase_loads {}
foreach inst [lrange $divider_cells 1 end] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $divider_cells [$load getInst]] < 0} {
        dict lappend phase_loads [[$iterm getNet] getName] $load
      }
    }
  }
}
set buffers 0
dict for {name loads} $phase_loads {
  set phase_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] divider_phase_buffer_$buffers]
  $phase_buffer setLocation {*}[centroid $loads]
  $phase_buffer setPlacementStatus PLACED
  [$phase_buffer findITerm A] connect [$block findNet $name]
  set phase_net [odb::dbNet_create $block divider_phase_$buffers]
  [$phase_buffer findITerm Y] connect $phase_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $phase_net
  }
  incr buffers
}
utl::info FLW 966 "Divider of [llength $divider_cells] cells at the root, $buffers buffers to the cfg phase logic."

# CLOCK GATES SIZED UP
# The tree builder sizes no clock gate, and an ICGx1 drove the first buffer of its branch over
# up to 36 um of wire (top-21), which put its registers up to 100 ps behind the tile flops.
# The cfg gates are sized too, because the late cfg registers move to buffers on their gates'
# outputs after the build (flow/top_clock_after.tcl).
set gates 0
foreach iterm [concat [$core_net getITerms] [$cfg_output getITerms]] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || $gate == $divider_gate} {
    continue
  }
  set master [$db findMaster [regsub {^ICGx[0-9]+_} [[$gate getMaster] getName] ICGx4_]]
  if {$master != "NULL" && $master != [$gate getMaster]} {
    $gate swapMaster $master
    incr gates
  }
}
utl::info FLW 970 "Sized up $gates clock gates to ICGx4."

set offset [ord::microns_to_dbu 3.0]
foreach inst $divider_cells {
  place_firm $inst [expr {$centre_x + $offset}] $trunk_y
  set offset [expr {$offset + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.5]}]
}

# CFG TRUNK
# The divider's gate drives a chain of buffers at most 150 um apart, straight to the middle of
# the cfg registers, and the tree builder starts from the last. A single long branch from the
# root took about 300 ps to reach the first gate (estimate after the tree stage, top-15 trial),
# and four buffers 100 um apart took 285 ps in a top-19 trial, against 230 ps for six in top-18,
# all on plain wires. Routed top-29's six stages 70 um apart, on the trunk's rule, took 30 to
# 38 ps each, 21 to 27 ps of it in the buffer, and 184 ps in all. The trunk's 0.16 um rule gives
# a wire a fifth of a plain wire's resistance, so the chain takes fewer, longer stages.
set cfg_sinks {}
foreach iterm [$cfg_output getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_sinks $iterm
  }
}
lassign [centroid $cfg_sinks] cfg_x cfg_y
set start_x [expr {$centre_x + $offset + [ord::microns_to_dbu 2.0]}]
set stages [expr {2 + int(abs($start_x - $cfg_x) / [ord::microns_to_dbu 150.0])}]
set cfg_net $cfg_output
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + ($cfg_x - $start_x) * $stage / ($stages - 1)}]
  set y [expr {$stage == $stages - 1 ? $cfg_y : $trunk_y}]
  if {$stage > 0} {
    assign_ndr -ndr clock_trunk -net [$cfg_net getName]
  }
  set cfg_net [new_clock_buffer clock_cfg_$stage $trunk_master $x $y $cfg_net]
}
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect $cfg_net
}
utl::info FLW 957 "cfg_clk trunk of $stages buffers to ([ord::dbu_to_microns $cfg_x], [ord::dbu_to_microns $cfg_y])."

# FORWARDED CLOCK
# The buffer of the cfg_clk pin leaves the cfg net during the tree build, because the tree
# builder skips a net that already has a buffer. top_clock_after.tcl hangs it on the cfg
# tree's nearest leaf. Meanwhile it waits on the root net, which the tree builder does not
# touch, since a buffer with an open input is deleted.
set ::cfg_pin_buffer {}
foreach iterm [$cfg_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]]} {
      lappend ::cfg_pin_buffer [$inst getName]
      $iterm disconnect
      $iterm connect $root_net
    }
  }
}
if {[llength $::cfg_pin_buffer] != 1} {
  utl::error FLW 953 "Found [llength $::cfg_pin_buffer] buffers from the cfg clock to the cfg_clk pin, not 1."
}

# COLUMN BOUNDARIES
set boundaries {}
for {set column 0} {$column < 7} {incr column} {
  lappend boundaries [expr {([lindex $column_x $column] + [lindex $column_x [expr {$column + 1}]]) / 2}]
}

proc column_of {x} {
  set column 0
  foreach boundary $::column_boundaries {
    if {$x > $boundary} {
      incr column
    }
  }
  return $column
}
set ::column_boundaries $boundaries

# CLOCK GATES BY COLUMN
# A gate whose registers lie in several columns would hang one deep tree across the spine,
# far later than its neighbours. Such a gate is copied into each further column that it
# serves. A copy has the same enable and test enable, so every register keeps its function.
# Every gate then stands in the middle of its registers and takes the tap of that column.
set copies 0
set tie_copies 0
foreach iterm [$core_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate isFixed]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      dict lappend groups [column_of [lindex [inst_centre [$sink getInst]] 0]] $sink
    }
  }
  if {![dict size $groups]} {
    continue
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 0 \
    [concat {*}[dict values [dict map {column sinks} $groups {list [llength $sinks] $column}]]]] 1]
  dict for {column sinks} $groups {
    if {$column == $largest} {
      # The gate itself serves its largest group and moves to the middle of it.
      $gate setLocation {*}[centroid $sinks]
      $gate setPlacementStatus PLACED
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column_$column"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    # A tied enable gets a tie cell of its own beside the copy. In top-28 one tie cell drove
    # the enables of five copies across 348 um of the spine, at 0.55 ns of slew.
    set enable [[$gate findITerm ENA] getNet]
    set tie [$enable getFirstOutput]
    if {$tie != "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      set tie_copy [odb::dbInst_create $block [[$tie getInst] getMaster] "[$copy getName]_tie"]
      set tie_net [odb::dbNet_create $block "[$copy getName]_enable"]
      [$tie_copy findITerm [[$tie getMTerm] getName]] connect $tie_net
      [$copy findITerm ENA] disconnect
      [$copy findITerm ENA] connect $tie_net
      $tie_copy setLocation {*}[centroid $sinks]
      $tie_copy setPlacementStatus PLACED
      incr tie_copies
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_column_$column"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    $copy setLocation {*}[centroid $sinks]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setPlacementStatus PLACED
    incr copies
  }

  # A tie cell left to the gate alone follows it.
  set enable [[$gate findITerm ENA] getNet]
  set tie [$enable getFirstOutput]
  if {$tie != "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] &&
      [llength [$enable getITerms]] == 2} {
    [$tie getInst] setLocation {*}[$gate getLocation]
    [$tie getInst] setPlacementStatus PLACED
  }
}
utl::info FLW 956 "Copied clock gates into $copies further columns, $tie_copies of them with a tie cell of their own."

# SINKS TO TAPS
# Every other sink of core_clk moves to the tap of the column that it lies in. The divider's
# gate stays on the root. Its phase register goes to its column's tap like any register,
# because at the root it clocked some 380 ps ahead of the registers that it feeds (top-21).
# Its output reaches the gate's enable while the gate's clock is high, so the gate's latch
# holds the old value.
set moved 0
set ::parked_srams {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] == "clock_root"} {
    continue
  }
  if {$inst == $divider_gate} {
    $iterm disconnect
    $iterm connect $root_net
    continue
  }
  set column [column_of [lindex [inst_centre $inst] 0]]
  $iterm disconnect
  if {[string match u_tile_* [$inst getName]]} {
    $iterm connect [$block findNet clock_tiles_[string range [$inst getName] 7 end]_out]
    incr moved
    continue
  }
  # A scan lockup latch clocks with its tile's pin (flow/top_scan_stitch.tcl).
  if {[regexp {^scan_lockup_([0-9]+)$} [$inst getName] -> chain]} {
    $iterm connect [$block findNet clock_tiles_${chain}_out]
    incr moved
    continue
  }
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    # The tree builder would put the SRAMs on the tiles' macro tree, far ahead of the
    # registers that they exchange data with. They wait on the root net during the build,
    # and top_clock_after.tcl hangs each on its column's register tree.
    lappend ::parked_srams [list [$inst getName] $column]
    $iterm connect $root_net
    continue
  }
  $iterm connect [$block findNet clock_tap_${column}_out]
  incr moved
}
utl::info FLW 950 "Moved $moved sinks of core_clk to the column taps and tile branches."

# NETS FOR THE TREE BUILDER
# The tree builder gets the tap nets, the cfg_clk net and every net behind a clock gate, so
# that it builds below the taps and leaves the trunk as drawn.
set tree_nets {}
set pending [lmap name [lsort -dictionary [lmap net $taps {$net getName}]] {$block findNet $name}]
lappend pending $cfg_net
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $tree_nets [$net getName]] >= 0} {
    continue
  }
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] && [$iterm getMTerm] == [$master findMTerm CLK]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated != "NULL"} {
        lappend pending $gated
      }
    }
  }
}
utl::info FLW 951 "The tree builder gets [llength $tree_nets] clock nets."
# The tree builder splits its net list at spaces, so the names go as one plain string. Leaf
# clusters are kept within 20 um. Leaves of up to 45 um across left 22 clock pins of top-18
# at 78 ps of slew at TT against 60 ps, and of up to 30 um 28 pins of top-23 at 97 ps (a leaf
# buffer of the kernel SRAM write data with about 160 um of wire to ten registers).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 20 -clk_nets [join $tree_nets " "]]
