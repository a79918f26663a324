# CHANNEL STRAPS ON THE M3 TRACK GRID
# Where no strap of the spine pattern crosses a run of M2 rails (beside the east tiles, between
# SRAMs), pdngen adds a strap pair of its own, centred in that channel, so that its via pads
# miss the M3 track grid that the pattern's offset in flow/top_pdn.tcl keeps. Each such strap
# moves west by less than one M3 pitch, with the vias that stand on it, until its west edge has
# the pattern's offset on that pitch. The supply pad check follows.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set pitch [[[ord::get_db_tech] findLayer M3] getPitch]
set origin [[$block getCoreArea] xMin]
# The pattern's offset on the M3 pitch is that of most straps over 10 um long.
set counts [dict create]
set width 0
set length [expr {10 * [$block getDbUnitsPerMicron]}]
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] == $m5 && [$sbox getDY] > $length} {
      dict incr counts [expr {([$sbox xMin] - $origin) % $pitch}]
      set width [$sbox getDX]
    }
  }
}
if {!$width} {
  utl::error FLW 930 "No M5 strap of VSS."
}
set pattern [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

set moved 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $m5 && [$sbox getDX] == $width && [$sbox getDY] > $width} {
        set shift [expr {(([$sbox xMin] - $origin) % $pitch - $pattern + $pitch) % $pitch}]
        if {$shift} {
          lappend straps [list $sbox $shift]
        }
      }
    }
    foreach entry $straps {
      lassign $entry strap shift
      set left [$strap xMin]
      set right [$strap xMax]
      set low [$strap yMin]
      set high [$strap yMax]
      foreach sbox [$swire getWires] {
        set type [$sbox getWireShapeType]
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          if {$x > $left && $x < $right && $y >= $low && $y <= $high} {
            set via [$sbox getBlockVia]
            if {$via == "NULL"} {
              set via [$sbox getTechVia]
            }
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $via [expr {$x - $shift}] $y $type
          }
        }
      }
      odb::dbSBox_create $swire $m5 [expr {$left - $shift}] $low [expr {$right - $shift}] $high \
        [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      incr moved
    }
  }
}
utl::info FLW 932 "$moved channel straps moved onto the M3 track grid."

source $::env(PSF_FLOW)/supply_pads.tcl
