# CELLS OVER THE TILES
# Slew repair puts buffers along a net's Steiner tree, which may run over the tiles, where the
# top has no rows. The legaliser then takes such a buffer to the nearest free site, which can be
# a channel between tiles far off the net's path: in top-32 one kernel address bit went from
# the spine up into a channel of the upper row and across to one of the lower row, 323 um on
# one BUFx12f (-214.9 ps at SS on placement estimates). A cell that stands over a tile moves
# into the spine at the same x, on the side of the tile row that it stands over.
proc move_cells_off_tiles {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spine_low [expr {[[[$block findInst u_tile_0] getBBox] yMax] + 2 * $row_height}]
  set spine_high [expr {[[[$block findInst u_tile_8] getBBox] yMin] - 3 * $row_height}]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[string match u_tile_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      lassign $tile x_low y_low x_high y_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        set new_y [expr {$y > $spine_high ? $spine_high : $spine_low}]
        $inst setLocation [$box xMin] $new_y
        $inst setPlacementStatus PLACED
        incr moved
        break
      }
    }
  }
  utl::info FLW 988 "Moved $moved cells from over the tiles into the spine."
}
