# One rotated SRAM with a register on every signal pin, routed on the top's tracks, layers and
# supply grid. Run with SRAM_TRIAL_MACRO, SRAM_TRIAL_ORIENT, SRAM_TRIAL_LEF_DIR (the folder
# holding the abstract to try) and SRAM_TRIAL_DIR (an output folder) set.
set platform $::env(FLOW_HOME)/platforms/asap7
set macro $::env(SRAM_TRIAL_MACRO)
set orientation $::env(SRAM_TRIAL_ORIENT)
set output $::env(SRAM_TRIAL_DIR)
file mkdir $output

# PLACE IN THE TOP
# Each trial takes the position of an SRAM of the same kind and orientation in the top (run
# top-20), with the top's die origin, core margin, tracks and grid, so that the pins, tracks
# and supply straps meet as they do there. The die ends a few microns past the macro.
array set positions {
  fakeram_256x128,R90 {87.372 83.160 180.0 106.0}
  fakeram_256x128,MYR90 {87.372 100.170 180.0 140.0}
  fakeram7_256x256,R90 {177.390 83.430 270.0 123.0}
  fakeram7_256x256,MYR90 {357.372 83.430 450.0 140.0}
}
lassign $positions($macro,$orientation) macro_x macro_y die_width die_height
set margin 2.16

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(SRAM_TRIAL_LEF_DIR)/$macro.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/$macro.lib

# NETLIST
# Every read bit feeds a register whose output drives the matching write bit. The address,
# write enable and chip enable take registers fed from the low read bits.
set master [[ord::get_db] findMaster $macro]
set width 0
foreach mterm [$master getMTerms] {
  if {[string match "rd_out*" [$mterm getName]]} {
    incr width
  }
}
# Eight address bits, write enable and chip enable.
set controls 10

set verilog [open $output/sram_trial.v w]
puts $verilog "module sram_trial (clk);"
puts $verilog "  input clk;"
puts $verilog "  wire \[[expr {$width - 1}]:0\] read_data, write_data;"
puts $verilog "  wire \[[expr {$controls - 1}]:0\] control;"
set ports [list ".rd_out(read_data)" ".wd_in(write_data)" ".addr_in(control\[7:0\])" \
  ".we_in(control\[8\])" ".ce_in(control\[9\])" ".clk(clk)"]
puts $verilog "  $macro u_macro ([join $ports {, }]);"
for {set bit 0} {$bit < $width} {incr bit} {
  puts $verilog "  DFFHQNx1_ASAP7_75t_L u_data_$bit (.CLK(clk), .D(read_data\[$bit\]), .QN(write_data\[$bit\]));"
}
for {set bit 0} {$bit < $controls} {incr bit} {
  puts $verilog "  DFFHQNx1_ASAP7_75t_L u_control_$bit (.CLK(clk), .D(read_data\[$bit\]), .QN(control\[$bit\]));"
}
puts $verilog "endmodule"
close $verilog

read_verilog $output/sram_trial.v
link_design sram_trial
create_clock -name clk -period 1.0 [get_ports clk]

# FLOOR PLAN
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACRO
# Placed through the database as the top does, at the lower left corner of the rotated outline.
set block [ord::get_db_block]
set inst [$block findInst u_macro]
$inst setOrient $orientation
$inst setLocation [ord::microns_to_dbu $macro_x] [ord::microns_to_dbu $macro_y]
$inst setPlacementStatus FIRM

# PIN TRACKS
# The same snapping as the top's floor plan: every signal pin centred on an M5 track and
# halfway between two M4 tracks.
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis == "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

proc pin_offsets {inst} {
  lassign [track_grid M5 x] x_origin x_pitch
  lassign [track_grid M4 y] y_origin y_pitch
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $x_origin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $y_origin - $y_pitch / 2}]
    lappend offsets [list [expr {round(double($x) / $x_pitch) * $x_pitch - $x}] \
      [expr {round(double($y) / $y_pitch) * $y_pitch - $y}]]
  }
  return $offsets
}

lassign [lindex [pin_offsets $inst] 0] dx dy
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
$inst setPlacementStatus FIRM
foreach offset [pin_offsets $inst] {
  if {$offset != {0 0}} {
    utl::error FLW 970 "A signal pin of u_macro is off its M5 track or M4 gap."
  }
}
set box [$inst getBBox]
utl::info FLW 971 [format "u_macro %s %s moved by (%d, %d) nm to (%.3f, %.3f) - (%.3f, %.3f)." \
  $macro $orientation $dx $dy [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

# TAPS AND ROW HALO
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# SUPPLY GRID
# The top's mesh and SRAM stacks, without the tiles.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name block_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid block_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid block_grid -layer M8 -width 1.0 -spacing 4.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid block_grid -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid block_grid -layers {M1 M2}
add_pdn_connect -grid block_grid -layers {M2 M5}
add_pdn_connect -grid block_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid block_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M8} -cut_pitch {0.078 0.078} -max_rows 8
pdngen

# PLACEMENT
# The clock port faces the pin edge, so that the registers gather between it and the pins. It
# is drawn as the top's M5 pins are, 0.064 by 0.2 um on a track.
set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_x [expr {0.012 + 0.048 * round(($centre - 0.012) / 0.048)}]
set port_y [expr {$orientation == "R90" ? 0.1 : $die_height - 0.1}]
place_pin -pin_name clk -layer M5 -location [list $port_x $port_y] -pin_size {0.064 0.2}
global_placement -density 0.60 -skip_io
detailed_placement
check_placement

# ROUTING LAYERS
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05

# PIN ACCESS
# Pin access stops the tool at the first pin with no access point (DRT-0073). The trial takes
# that pin off its net and runs pin access again until every remaining pin is reached, so that
# the record lists every failing pin, and stops before routing if any failed.
set failed {}
while {1} {
  utl::teeStringBegin
  set status [catch {pin_access} message]
  set text [utl::teeStringEnd]
  if {!$status} {
    break
  }
  if {![regexp {No access point for u_macro/(\S+)} $text -> pin]} {
    utl::error FLW 972 "Pin access failed: $message"
  }
  lappend failed $pin
  [$inst findITerm $pin] disconnect
}
if {[llength $failed]} {
  set summary [open $output/summary.txt w]
  puts $summary "$macro $orientation: [llength $failed] pins with no access point: $failed"
  close $summary
  utl::warn FLW 974 "$macro $orientation: [llength $failed] pins with no access point."
  exit 1
}

# GLOBAL ROUTING
global_route -congestion_iterations 10 -allow_congestion -verbose

# DETAILED ROUTING
detailed_route -output_drc $output/route_drc.rpt -droute_end_iter 20 -verbose 1
write_db $output/routed.odb

# VIOLATIONS
# Counted by type, and apart for markers within 1 um of the pin edge, where the macro's pins
# meet its straps and blockage.
set pin_edge [expr {$orientation == "R90" ? [$box yMin] : [$box yMax]}]
set band [ord::microns_to_dbu 1.0]
array set counts {}
array set at_pins {}
set report [open $output/route_drc.rpt]
set type ""
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (.*)} $line -> type]} {
    set type [string trim $type]
    continue
  }
  if {[regexp {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)} \
         $line -> x0 y0 x1 y1 layer]} {
    set key "$type $layer"
    incr counts($key)
    set low [ord::microns_to_dbu $y0]
    set high [ord::microns_to_dbu $y1]
    if {$high >= $pin_edge - $band && $low <= $pin_edge + $band} {
      incr at_pins($key)
    }
  }
}
close $report

set summary [open $output/summary.txt w]
set total 0
set total_at_pins 0
foreach key [lsort [array names counts]] {
  set near [expr {[info exists at_pins($key)] ? $at_pins($key) : 0}]
  incr total $counts($key)
  incr total_at_pins $near
  puts $summary "$key: $counts($key) ($near at the pins)"
}
puts $summary "$macro $orientation: $total violations, $total_at_pins at the pins"
close $summary
utl::info FLW 973 "$macro $orientation: $total violations after detailed routing, $total_at_pins at the pins."
