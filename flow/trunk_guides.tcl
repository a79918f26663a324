# Trunk guides. The global router took the trunk's nets down the channels and along M6 over the
# lower tiles, up to 37 um below the trunk row, and not alike on both sides: in routed top-36e
# the east half of the trunk clocked about 40 ps after the west half, which the tree, balanced
# on straight wires, could not see. Each trunk net therefore gets guides of its own, a stack up
# to M6 over each pin and an M6 lane along the trunk row between its outermost pins, so that
# the router draws the H-tree as it was built.
proc guide_trunk {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set lane_layer [$tech findLayer M6]
  set guided 0
  foreach name {clock_root_out clock_trunk_0_out clock_trunk_1_out clock_trunk_0_0_out clock_trunk_0_1_out
      clock_trunk_1_0_out clock_trunk_1_1_out} {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 996 "Trunk net $name is missing."
    }
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    set xlo [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set xhi [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set ylo [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set yhi [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {$yhi - $ylo > 4 * $margin} {
      utl::error FLW 997 "The pins of trunk net $name do not share one row."
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box $boxes {
      foreach layer_name {M1 M2 M3 M4 M5 M6} {
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {[$box xMin] - $margin}] \
          [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] 0
      }
    }
    odb::dbGuide_create $net $lane_layer $lane_layer [odb::new_Rect [expr {$xlo - $margin}] \
      [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]] 0
    incr guided
  }
  utl::info FLW 998 "$guided trunk nets guided along the trunk row."
}
