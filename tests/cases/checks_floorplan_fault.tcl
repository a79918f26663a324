# Damages a copy of the top so that the floor-plan check must fail: the channel west of tile 5
# widened to about 13 um (tiles 5 and 13 moved east by 3 um) and tile 9 no longer mirrored.
# Run with PSF_FAULT_IN and PSF_FAULT_OUT set.
read_db $::env(PSF_FAULT_IN)
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 3.0]

# WIDE CHANNEL
foreach name {u_tile_5 u_tile_13} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
}

# UPPER TILE NOT MIRRORED
set inst [$block findInst u_tile_9]
$inst setPlacementStatus PLACED
$inst setOrient R0

write_db $::env(PSF_FAULT_OUT)
