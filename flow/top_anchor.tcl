# EAST RESET SYNCHRONIZER
# The output's copy of the core reset synchronizer gates ill_valid without a clock, so it must
# sit beside the east pins. Left to the placer it landed beside the west copy, and moving its
# flops after global placement left the gate logic behind (runs/top_reset_distribution.rst).
# Its three flops are fixed on free sites beside ill_valid's pin before global placement, so
# that the placer pulls the gate logic after them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_box [[$block findBTerm ill_valid] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_output_reset_sync.stages* [$inst getName]] &&
      [string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 3} {
  utl::error FLW 943 "Found [llength $flops] flops of the east reset synchronizer, not 3."
}

# The row nearest the pin, and the fixed cells (taps, macros) on it.
set row_found NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMax] >= [$core xMax] - 1000} {
    set row_found $row
  }
}
if {$row_found == "NULL"} {
  utl::error FLW 944 "No row at the east edge beside ill_valid."
}
set row_box [$row_found getBBox]
set site_width [[$row_found getSite] getWidth]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
}

# Walk west from the row's end and put each flop on the first free span.
set x [expr {[$row_box xMax] - 20 * $site_width}]
foreach flop $flops {
  set width [[$flop getMaster] getWidth]
  while {1} {
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set clear 1
    foreach span $fixed {
      lassign $span low high
      if {$x < $high && $low < $x + $width} {
        set clear 0
        set x [expr {$low - $width}]
        break
      }
    }
    if {$clear} {
      break
    }
  }
  $flop setOrient [$row_found getOrient]
  $flop setLocation $x [$row_box yMin]
  $flop setPlacementStatus FIRM
  lappend fixed [list $x [expr {$x + $width}]]
  utl::info FLW 945 [format "%s fixed at (%.3f, %.3f)." [$flop getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns [$row_box yMin]]]
  set x [expr {$x - $width}]
}

