# GRID
# Every position is snapped to the placement site, so that the rows between macros stay
# aligned.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set side $::env(PSF_TILE_SIDE)
set channel $::env(PSF_CHANNEL)
set spine $::env(PSF_SPINE)
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# place_macro checks a rotated macro against its unrotated outline, so the SRAMs are placed
# through the database, which takes the lower left corner of the rotated outline.
proc place {name x y orientation} {
  global site_width row_height
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 941 "Macro $name is missing."
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu [snap $x $site_width]] [ord::microns_to_dbu [snap $y $row_height]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 942 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)." $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# TILES
# Tile r of the lower row is R0 with its pins on the north edge. Tile r+8 sits above it, MX,
# so that its pins face down onto the same spine, with its top flush with the core.
set core_top [ord::dbu_to_microns [$core yMax]]
set upper_y [expr {$core_top - $side}]
set pitch $::env(PSF_COLUMN_PITCH)
if {$pitch - $side > $channel} {
  utl::error FLW 967 "A column pitch of $pitch um leaves channels wider than $channel um."
}
for {set column 0} {$column < 8} {incr column} {
  set x [expr {$core_x + $column * $pitch}]
  place u_tile_$column $x $core_y R0
  place u_tile_[expr {$column + 8}] $x $upper_y MX
}

# SPINE
# The SRAMs stand rotated with their 84 um side along the spine. R90 puts their pins on the
# south edge, facing the lower tiles, and MYR90 on the north edge, facing the upper ones.
# Kernel SRAM k feeds tiles 4k to 4k+3, so SRAMs 0 and 1 face down and 2 and 3 face up. The
# line buffer takes the three middle columns: bank 0 wide, both narrow halves, bank 1 wide.
set length 84.0
set narrow 16.72
set wide 33.25
set gap 6.0
set spine_y [expr {$core_y + $side}]
set middle_y [expr {$spine_y + $spine / 2.0}]
set centre_x [expr {$core_x + $core_width / 2.0}]
set column_x {}
for {set column -2} {$column <= 2} {incr column} {
  lappend column_x [expr {$centre_x + $column * ($length + $gap) - $length / 2.0}]
}

set lower_y [expr {$middle_y - $narrow - 0.27}]
set upper_stack_y [expr {$middle_y + 0.27}]
place u_kernel_sram_0.u_macro [lindex $column_x 0] $lower_y R90
place u_kernel_sram_2.u_macro [lindex $column_x 0] $upper_stack_y MYR90
place u_line_bank_0_wide.u_macro [lindex $column_x 1] [expr {$middle_y - $wide / 2.0}] R90
place u_line_bank_0_narrow.u_macro [lindex $column_x 2] $lower_y R90
place u_line_bank_1_narrow.u_macro [lindex $column_x 2] $upper_stack_y MYR90

# Bank 1's wide SRAM stands four rows below the middle. Its pin edge faces the upper tiles
# with 512 data pins, and the strip there was the spine's fullest (top-25: 2,145 cells, rows
# at 75 to 90%, 11,616 routing violations left), against 39% on its other side.
set bank_1_drop [expr {4 * $row_height}]
place u_line_bank_1_wide.u_macro [lindex $column_x 3] [expr {$middle_y - $wide / 2.0 - $bank_1_drop}] MYR90
place u_kernel_sram_1.u_macro [lindex $column_x 4] $lower_y R90
place u_kernel_sram_3.u_macro [lindex $column_x 4] $upper_stack_y MYR90

# PIN TRACKS
# A rotated SRAM's 24 nm M4 pins can be reached only through a via from M5, since M4 runs
# along the pin edge. Detailed routing stopped on pins whose centre lay 6 nm beside an M5
# track (DRT-0255 in run top-17). On one SRAM alone, pins centred on M5 tracks routed clean,
# but pins also centred on M4 tracks drew M4 along the pin row and kept over 300 spacing
# errors. Each SRAM is therefore moved by less than a pitch so that every signal pin is
# centred on an M5 track and halfway between two M4 tracks.
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis == "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

proc pin_offsets {inst} {
  lassign [track_grid M5 x] x_origin x_pitch
  lassign [track_grid M4 y] y_origin y_pitch
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $x_origin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $y_origin - $y_pitch / 2}]
    lappend offsets [list [expr {round(double($x) / $x_pitch) * $x_pitch - $x}] \
      [expr {round(double($y) / $y_pitch) * $y_pitch - $y}]]
  }
  return $offsets
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] == "psf_tile"} {
    continue
  }
  lassign [lindex [pin_offsets $inst] 0] dx dy
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  set misplaced 0
  foreach offset [pin_offsets $inst] {
    if {$offset != {0 0}} {
      incr misplaced
    }
  }
  if {$misplaced} {
    utl::error FLW 959 "[$inst getName] has $misplaced signal pins off their M5 track or M4 gap."
  }
  utl::info FLW 960 "[$inst getName] moved by ($dx, $dy) nm onto its pin tracks."
}

# M6 OVER THE SRAM PIN ROWS
# A via stack from an SRAM pin straight up to M6 or M7 leaves the pin's M4 under its minimum
# area (4 marks in top-20), where a route that leaves on M5 first does not. M6 is blocked in a
# narrow band over each row of signal pins.
set m6 [[ord::get_db_tech] findLayer M6]
set band [ord::microns_to_dbu 0.048]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] == "psf_tile"} {
    continue
  }
  set x0 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 == {}} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$y1 - $y0 > 2 * $band} {
    utl::error FLW 969 "The signal pins of [$inst getName] are not in one row."
  }
  set y [expr {($y0 + $y1) / 2}]
  odb::dbObstruction_create $block $m6 $x0 [expr {$y - $band}] $x1 [expr {$y + $band}]
}

# TILE M5 BLOCKAGE
# The top reads a copy of the tile abstract without its M5 blockage (flow/mend_tile_lef.py),
# because the global router counts that blockage against M6 too. The same area is blocked
# here by routing blockages of the top. Along the pin edge only the gaps between pins are
# blocked, two M5 tracks clear of each pin, so each pin keeps its lane from the spine.
set tile_master [[ord::get_db] findMaster psf_tile]
set m5 [[[ord::get_db] getTech] findLayer M5]
set area {}
foreach box [$tile_master getObstructions] {
  if {[[$box getTechLayer] getName] == "M4"} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $area]} {
  utl::error FLW 946 "The tile abstract has no M4 blockage to take the tile's area from."
}
lassign $area area_x0 area_y0 area_x1 area_y1
set pin_low $area_y1
set lanes {}
foreach mterm [$tile_master getMTerms] {
  # The supply straps are M5 pins too, but they run the whole height of the tile.
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] == $m5} {
        lappend lanes [list [$box xMin] [$box xMax]]
        set pin_low [expr {min($pin_low, [$box yMin])}]
      }
    }
  }
}
# A lane open deeper than the pins lets top wires run over the tile's own M5 (top-20: 75 LVS
# shorts and 195 bent M5 wires, with the supply straps taken for pins).
if {$area_y1 - $pin_low > [ord::microns_to_dbu 0.5]} {
  utl::error FLW 968 "Pin lanes would reach [ord::dbu_to_microns [expr {$area_y1 - $pin_low}]] um into the tile."
}
# The router treats a routing blockage as wide metal, which needs 0.072 um to a wire beside it,
# so each lane keeps two M5 tracks clear of its pin (975 spacing errors at 0.048 um in top-18).
set clearance [ord::microns_to_dbu 0.096]
set pieces [list [list $area_x0 $area_y0 $area_x1 $pin_low]]
set gap_start $area_x0
foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane lane_x0 lane_x1
  if {$lane_x0 - $clearance > $gap_start} {
    lappend pieces [list $gap_start $pin_low [expr {$lane_x0 - $clearance}] $area_y1]
  }
  set gap_start [expr {$lane_x1 + $clearance}]
}
if {$area_x1 > $gap_start} {
  lappend pieces [list $gap_start $pin_low $area_x1 $area_y1]
}

# A lower tile (R0) keeps the master's y, and an upper tile (MX) counts y down from its top.
set blockages 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $tile_master} {
    continue
  }
  set box [$inst getBBox]
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {[$inst getOrient] == "MX"} {
      lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
    } else {
      lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] y0 y1
    }
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $x0}] $y0 [expr {[$box xMin] + $x1}] $y1
    incr blockages
  }
}
utl::info FLW 947 "Blocked M5 over the tiles with $blockages routing blockages, [llength $lanes] pin lanes a tile."
