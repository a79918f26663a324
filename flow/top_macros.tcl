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
# The column pitch is snapped once, so that no channel grows past its nominal width.
set pitch [snap [expr {$side + $channel}] $site_width]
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
place u_line_bank_1_wide.u_macro [lindex $column_x 3] [expr {$middle_y - $wide / 2.0}] MYR90
place u_kernel_sram_1.u_macro [lindex $column_x 4] $lower_y R90
place u_kernel_sram_3.u_macro [lindex $column_x 4] $upper_stack_y MYR90

