# Writes the supply bumps of the top as sign-off's feed points. The specification's package
# has a bump on every 40 um a rail on M9, so each rail gets a bump on its M9 straps every
# 40 um in both directions. A bump's pad is 16 um across and feeds the strap along that
# length, so each bump is written as nine points 2 um apart on the strap's centre line.
read_db $::env(PSF_BUMP_ODB)
set block [ord::get_db_block]
set pitch [ord::microns_to_dbu 40.0]
set pad_step [ord::microns_to_dbu 2.0]
set die [$block getDieArea]

set handle [open $::env(PSF_BUMP_TOML) w]
puts $handle "# Written by flow/bump_sources.tcl from the top's power grid. Bumps on a 40 um pitch"
puts $handle "# a rail on M9, as the plan gives under Floorplan, each a 16 um pad fed along its strap."
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set points {}
  set last_x ""
  foreach strap $straps {
    lassign $strap x y_low y_high
    if {$last_x != "" && $x - $last_x < $pitch} {
      continue
    }
    set last_x $x
    for {set y [expr {$y_low + $pitch / 4}]} {$y < $y_high} {incr y $pitch} {
      for {set step -4} {$step <= 4} {incr step} {
        set point_y [expr {$y + $step * $pad_step}]
        if {$point_y > $y_low && $point_y < $y_high} {
          lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $point_y]]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 957 "No M9 strap of $net_name."
  }
  puts $handle "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 958 "$net_name: [llength $points] feed points on [llength $straps] M9 straps."
}
close $handle
