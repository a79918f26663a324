# EDGE
# Every signal pin is on the north edge on M5. The R0 tiles of the lower row face the spine
# with this edge, and the MX tiles of the upper row face it the same way.
set block [ord::get_db_block]
set side [ord::dbu_to_microns [[$block getDieArea] dx]]
set top_edge [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc tile_ports {patterns} {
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

# PIN GROUPS, WEST TO EAST
set west_group [tile_ports {kl_valid kl_index* kl_data*}]
set centre_group [tile_ports {scan_in test_mode scan_en rst adv core_clk bc_valid bc_swap bc_phase* bc_column* bc_intensity*}]
set east_group [tile_ports {sd_valid sd_data* rt_valid rt_data* scan_out}]

set placed [llength [concat $west_group $centre_group $east_group]]
set total [llength [get_ports *]]
if {$placed != $total} {
  utl::error FLW 901 "Tile pin groups hold $placed of $total ports."
}

# TRACK SLOTS
# Pins sit on M5 tracks (offset 0.012 um, pitch 0.048 um). The centre group takes four tracks
# a pin around the middle of the edge, and the two outer groups share the rest evenly.
set track_offset 0.012
set track_pitch 0.048
set edge_margin 2.0
set centre_step 4
set centre_tracks [expr {[llength $centre_group] * $centre_step}]
set middle_track [expr {int(($side / 2.0 - $track_offset) / $track_pitch)}]
set centre_first [expr {$middle_track - $centre_tracks / 2}]
set first_track [expr {int(ceil(($edge_margin - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($side - $edge_margin - $track_offset) / $track_pitch))}]

proc spread {names first last} {
  set count [llength $names]
  set step [expr {double($last - $first) / $count}]
  set slots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend slots [expr {$first + int(floor($step * ($i + 0.5)))}]
  }
  return $slots
}

set slots [spread $west_group $first_track [expr {$centre_first - 2}]]
for {set i 0} {$i < [llength $centre_group]} {incr i} {
  lappend slots [expr {$centre_first + $i * $centre_step}]
}
lappend slots {*}[spread $east_group [expr {$centre_first + $centre_tracks + 2}] $last_track]

# PLACEMENT
set pin_length 0.192
set pin_y [expr {$top_edge - $pin_length / 2.0}]
foreach name [concat $west_group $centre_group $east_group] slot $slots {
  set x [expr {$track_offset + $slot * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size [list 0.024 $pin_length]
}
