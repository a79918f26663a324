# OUTLINE
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set side $::env(PSF_TILE_SIDE)
set spine $::env(PSF_SPINE)

proc block_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins of one edge alternate between two layers, each on its own track grid, spread evenly
# from low to high along the edge.
proc edge_pins {names edge layers low high} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  # The deck forbids an M6 or M7 pin whose width across its layer's direction is an even
  # multiple of 32 nm (M6.W.3, M7.W.3).
  set widths {M4 0.064 M5 0.064 M6 0.096 M7 0.096}
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set die [[ord::get_db_block] getDieArea]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % 2}]]
    lassign [dict get $tracks $layer] offset pitch
    set position [expr {$offset + $pitch * round(($low + $step * ($i + 0.5) - $offset) / $pitch)}]
    switch $edge {
      west {
        set location [list 0.1 $position]
        set size [list 0.2 [dict get $widths $layer]]
      }
      east {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.1}] $position]
        set size [list 0.2 [dict get $widths $layer]]
      }
      south {
        set location [list $position 0.1]
        set size [list [dict get $widths $layer] 0.2]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
}

# WEST AND EAST
# The region input, AXI, cfg_clk and the resets on the west edge within the height of the
# spine, and the illumination output on the east edge.
set spine_low [expr {$core_y + $side + 1.0}]
set spine_high [expr {$core_y + $side + $spine - 1.0}]
edge_pins [block_ports {core_rst_n cfg_rst_n cfg_clk s_axi_* rgn_*}] west {M4 M6} $spine_low $spine_high
# The east edge holds 258 pins. Within the 45 um spine alone its M6 pins stood 0.33 um apart,
# and top-23 ended detailed routing with 107 M6 spacing violations at them (top-21, 0.45 um
# apart on a 60 um spine: none). They spread 8 um beyond the spine on each side, with the
# handshake pins in the middle, beside the output register and the east reset synchronizer.
set east_data [block_ports {ill_data*}]
set east_half [expr {[llength $east_data] / 2}]
edge_pins [concat [lrange $east_data 0 [expr {$east_half - 1}]] [block_ports {ill_valid ill_ready}] \
  [lrange $east_data $east_half end]] east {M4 M6} [expr {$spine_low - 9.0}] [expr {$spine_high + 9.0}]

# SOUTH
# core_clk comes up the channel between tiles 3 and 4, so the tree root sits at the centre of
# the spine. Each column's chain pins sit under that column, for tiles k and k+8.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pitch $::env(PSF_COLUMN_PITCH)
set centre [expr {$core_x + 3 * $pitch + $side + ($pitch - $side) / 2.0}]
edge_pins {core_clk} south {M7 M5} [expr {$centre - 1.0}] [expr {$centre + 1.0}]
edge_pins [block_ports {test_mode scan_en}] south {M5 M7} [expr {$centre - 4.0}] [expr {$centre + 4.0}]
for {set column 0} {$column < 8} {incr column} {
  set upper [expr {$column + 8}]
  set low [expr {$core_x + $column * $pitch + $side / 2.0 - 4.0}]
  edge_pins [list scan_in\[$column\] scan_out\[$column\] scan_in\[$upper\] scan_out\[$upper\]] south {M5 M7} $low [expr {$low + 8.0}]
}

set total [llength [get_ports *]]
set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != $total} {
  utl::error FLW 951 "Placed $placed of $total block pins."
}
