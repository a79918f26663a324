# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE GRID AND MESH
# The spine cells get the tile's own rails. M8 and M9 form the block mesh, and
# the M9 straps are the block's supply pins. M8 runs at an 8 um pitch, so that every SRAM of
# 16.7 um height is crossed by both nets. At a 10 um pitch the VSS drop reached 2.05% at the
# clock buffers in the middle of the spine (top-20), and a closer pitch gives every M5 strap
# more stacks to the mesh.
define_pdn_grid -name block_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid block_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spine's M5 straps are 0.216 um wide, the next legal width above the tile's 0.12 um. The
# drop at the spine's clock buffers sat mostly in the M5 run from their rails up to M8
# (top-36e: VSS 2.02% at a clock buffer of column 4, in the rows between an SRAM and the upper
# tiles, which no VSS M8 strap crosses).
# Each crossing with an M2 rail gets an M3 pad 0.198 um wide, 9 nm inside the strap. At an
# offset of 1.5 um the pad's west edge stood 15 nm from the wire of the M3 track beside it, so
# that track was illegal beside every pad, and the router left its markers there (run top-39).
# The offset of 1.503 um puts the core-relative west edge of every pad on the 36 nm track
# pitch, 18 nm from the track wires on both sides (flow/supply_pads.tcl checks it).
add_pdn_stripe -grid block_grid -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.503
add_pdn_stripe -grid block_grid -layer M8 -width 1.0 -spacing 3.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid block_grid -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid block_grid -layers {M1 M2}
add_pdn_connect -grid block_grid -layers {M2 M5}
# pdngen's default stacks to M8 put V6 cuts 34 nm apart, where the deck wants 45, and fill the
# full M8 width with M6 pads of 1.0 um, where M6 may be at most 640 nm tall. A cut pitch of
# 0.078 um and eight rows give pads of 0.6 um, centred on the 1.0 um M8 strap.
add_pdn_connect -grid block_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
# pdngen's default cut arrays between M8 and M9 break the cut spacing rule.
add_pdn_connect -grid block_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# Via stacks from the mesh land on the tiles' M5 straps, which are their supply pins. Cut
# pitch and rows as in the mesh's stacks.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells psf_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# SRAMS
# Rotated, the SRAMs' M4 supply pins run north and south, so the M8 straps cross them. Cut
# pitch and rows as in the mesh's stacks.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M8} -cut_pitch {0.078 0.078} -max_rows 8
