# SUPPLY VIA PADS ON M3
# A supply stack's M3 pad whose edge stands closer than the layer's spacing to the wire of the
# next track makes that track illegal beside the pad alone, and the detailed router left its
# markers of the top's route stage there (runs/top_route_markers.rst). The stage stops on such
# a pad.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M3]
set half [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set tracks [[$block findTrackGrid $layer] getGridX]
set origin [lindex $tracks 0]
set step [expr {[lindex $tracks 1] - $origin}]
if {[lindex $tracks end] != $origin + ([llength $tracks] - 1) * $step} {
  utl::error FLW 914 "The M3 tracks do not lie on one pitch."
}

set pads 0
set close {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via == "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] != $layer} {
          continue
        }
        incr pads
        set left [expr {$x + [$shape xMin]}]
        set right [expr {$x + [$shape xMax]}]

        # Nearest track on each side whose wire does not touch the pad
        set below [expr {int(ceil(double($left - $half - $origin) / $step)) - 1}]
        set above [expr {int(floor(double($right + $half - $origin) / $step)) + 1}]
        set left_gap [expr {$left - ($origin + $below * $step + $half)}]
        set right_gap [expr {$origin + $above * $step - $half - $right}]
        if {$left_gap < $spacing || $right_gap < $spacing} {
          lappend close [list [$net getName] [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {$y + [$shape yMin]}]] \
            [ord::dbu_to_microns $left_gap] [ord::dbu_to_microns $right_gap]]
        }
      }
    }
  }
}
if {$pads == 0} {
  utl::error FLW 915 "No supply via pad on M3."
}
if {$close != {}} {
  utl::error FLW 916 "[llength $close] of $pads supply via pads on M3 stand closer than\
    [ord::dbu_to_microns $spacing] um to a track wire beside them (net, x and y of the pad, west and east gaps\
    in um): [lrange $close 0 3]"
}
utl::info FLW 917 "$pads supply via pads on M3, each at least [ord::dbu_to_microns $spacing] um from the\
  track wires beside it."
