# LOOSE POWER VIAS
# pdngen joins a short M8 repair piece to an M9 strap even where the two overlap by less than
# a cut, and its via then sticks out of the strap (top-37: VSS at x = 467.96 um, eight
# V8.AUX.1 markers at sign-off). A via from M8 to M9 whose box is not inside a shape of its
# net on each of the two layers is removed. The piece keeps its other joins. Vias below M8 are
# left alone, since many of them join macro pins that are not shapes of the net.
proc inside_any {box boxes} {
  foreach other $boxes {
    if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax] &&
        [$box yMin] >= [$other yMin] && [$box yMax] <= [$other yMax]} {
      return 1
    }
  }
  return 0
}

proc remove_loose_power_vias {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set shapes [dict create]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } else {
          dict lappend shapes [[$box getTechLayer] getName] $box
        }
      }
    }
    foreach via $vias {
      set definition [expr {[$via getTechVia] != "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
      set bottom [[$definition getBottomLayer] getName]
      set top [[$definition getTopLayer] getName]
      if {$bottom != "M8" || $top != "M9" || ![dict exists $shapes M8] || ![dict exists $shapes M9]} {
        continue
      }
      if {[inside_any $via [dict get $shapes $bottom]] && [inside_any $via [dict get $shapes $top]]} {
        continue
      }
      utl::info FLW 993 [format "Removed %s via %s at (%.3f, %.3f) um, outside its %s or %s shapes." \
        [$net getName] [$definition getName] [ord::dbu_to_microns [$via xMin]] [ord::dbu_to_microns [$via yMin]] $bottom $top]
      odb::dbSBox_destroy $via
      incr removed
    }
  }
  utl::info FLW 994 "$removed loose power vias removed."
}
