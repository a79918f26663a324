# Damages a copy of the top so that the floor-plan check must fail: the channel west of tile 5
# widened to about 13 um (tiles 5 and 13 moved east by 3 um), tile 9 no longer mirrored,
# chain 5 cut ahead of its tile and the die made 10 um taller, which brings the aspect under
# 3.33. Chain 3 gains twelve buffers after its scan input port, as
# hold repair might add, and must still pass.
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

# TALLER DIE
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 10.0]}]
$block setDieArea $taller

# CHAIN 5 CUT AHEAD OF ITS TILE
[[$block findInst u_tile_5] findITerm scan_in] disconnect

# LONG BUFFER RUN ON CHAIN 3
# The buffers sit on the first load of the port net, inside the core and off the macros.
set port_net [[$block findBTerm scan_in\[3\]] getNet]
set loads [$port_net getITerms]
lassign [[[lindex $loads 0] getInst] getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net $port_net
for {set stage 0} {$stage < 12} {incr stage} {
  set buffer [odb::dbInst_create $block $master fault_scan_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_scan_net_$stage]
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

write_db $::env(PSF_FAULT_OUT)
