# Damages a copy of the placed tile so that the floor-plan check must fail: one pin moved to
# the east edge and one scan link cut. Run with PSF_FAULT_IN and PSF_FAULT_OUT set.
read_db $::env(PSF_FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# PIN ON THE WRONG EDGE
set bterm [$block findBTerm bc_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $height}] $middle [$die xMax] [expr {$middle + $width}]
  }
}

# BROKEN CHAIN
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(PSF_FAULT_OUT)
