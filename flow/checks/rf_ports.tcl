# Worst setup slack of each port of the accumulation register file, in the routed tile alone at
# the slow corner in functional mode. Run as
#   sta -no_init -no_splash -threads 4 -exit flow/checks/rf_ports.tcl
# Exits 1 when a port has negative slack or no path at all.
source [file join [file dirname [info script]] design.tcl]
set tile_dir [check_setting PSF_TILE_DIR build/signoff/psf_tile]
set tile_spef [check_setting PSF_TILE_SPEF $tile_dir/parasitics/SS.spef]

read_check_libraries slow
read_verilog $tile_dir/layout/final.v
link_design psf_tile
read_spef $tile_spef
read_mode_constraints constraints/psf_tile.func.sdc

# REGISTERS BY ROLE
# Synthesis flattens the tile and keeps register names. Lane l writes only the entries whose
# index is l modulo 4, and seed port h only those that are h modulo 2, because the low address
# bits are the lane and the half. A read port ends at its own capture register: lane l at
# s2_read_data[24l+23:24l], retire port h at rt_data[24h+23:24h]. Synthesis keeps some address
# bits under the name of the signal that they equal (lane_read_address, retire_group), so those
# names stand beside the stage registers.
set roles {
  entry          {^u_acc_rf\.g_entry\[(\d+)\]\.value\[\d+\]}
  entry_gate     {^u_acc_rf\.g_entry\[(\d+)\]\.u_gate$}
  lane_capture   {^s2_read_data\[(\d+)\]}
  retire_capture {^rt_data\[(\d+)\]}
  lane_data      {^s3_read_data\[(\d+)\]}
  lane_product   {^g_lane\[(\d+)\]\.u_mul_lane\.product\[}
  lane_address   {^(s3_entry_base|s3_lane_write)\M}
  seed_data      {^s4_seed_data\[(\d+)\]}
  seed_address   {^(s4_column|s4_phase|s4_seed_valid|retire_group)\M}
  read_address   {^(s1_column|s1_phase|lane_read_address)\M}
  retire_address {^(s4_column|s4_phase|retire_group)\M}
}
foreach {role pattern} $roles {
  set members($role) {}
}
foreach cell [get_cells *] {
  set name [get_name $cell]
  foreach {role pattern} $roles {
    if {[regexp $pattern $name -> index]} {
      lappend members($role) [list $cell $index]
    }
  }
}

# Cells of a role whose index, divided by 'width', leaves 'remainder' modulo 'modulus', or all
# of them when modulus is 0.
proc pick {role {modulus 0} {remainder 0} {width 1}} {
  global members
  set picked {}
  foreach member $members($role) {
    lassign $member cell index
    if {!$modulus || ($index / $width) % $modulus == $remainder} {
      lappend picked $cell
    }
  }
  return $picked
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/D]
  }
  return $pins
}

proc gate_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/ENA]
  }
  return $pins
}

# Worst setup path from the cells to the pins, as {slack startpoint endpoint}, or an empty list.
proc worst {from to} {
  if {![llength $from] || ![llength $to]} {
    return {}
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

# PORTS
# Each port is timed on its data path and on its address and enable path. A lane read's address
# registers also feed the bypass compare, whose select joins the read at the same capture
# register, so that path counts as the port's.
set ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  set capture [data_pins [pick lane_capture 4 $lane 24]]
  lappend ports "lane read $lane" [pick entry] $capture [pick read_address] $capture
}
for {set half 0} {$half < 2} {incr half} {
  set capture [data_pins [pick retire_capture 2 $half 24]]
  lappend ports "retire read $half" [pick entry] $capture [pick retire_address] $capture
}
for {set lane 0} {$lane < 4} {incr lane} {
  set written [concat [data_pins [pick entry 4 $lane]] [gate_pins [pick entry_gate 4 $lane]]]
  lappend ports "lane write $lane" [concat [pick lane_data 4 $lane 24] [pick lane_product 4 $lane]] $written \
    [pick lane_address] $written
}
for {set half 0} {$half < 2} {incr half} {
  set written [concat [data_pins [pick entry 2 $half]] [gate_pins [pick entry_gate 2 $half]]]
  lappend ports "seed write $half" [pick seed_data 2 $half 24] $written [pick seed_address] $written
}

set failed 0
puts [format "%-14s %10s %10s %10s  %s" port "data ps" "address ps" "worst ps" "worst path"]
foreach {port data_from data_to address_from address_to} $ports {
  set data [worst $data_from $data_to]
  set address [worst $address_from $address_to]
  set found {}
  foreach path [list $data $address] {
    if {[llength $path]} {
      lappend found $path
    }
  }
  set text {}
  foreach path [list $data $address] {
    lappend text [expr {[llength $path] ? [format %.1f [lindex $path 0]] : "none"}]
  }
  if {![llength $found]} {
    puts [format "%-14s %10s %10s %10s  no path" $port {*}$text none]
    puts "FINDING: no path found for $port"
    set failed 1
    continue
  }
  set worst_path [lindex [lsort -real -index 0 $found] 0]
  lassign $worst_path slack startpoint endpoint
  puts [format "%-14s %10s %10s %10.1f  %s -> %s" $port {*}$text $slack $startpoint $endpoint]
  if {[llength $data] == 0 || [llength $address] == 0} {
    puts "FINDING: $port has no [expr {[llength $data] ? {address} : {data}}] path"
    set failed 1
  }
  if {$slack < 0} {
    puts [format "FINDING: %s has %.1f ps of setup slack" $port $slack]
    set failed 1
  }
}

if {$failed} {
  puts "REGISTER FILE PORT CHECK FAILED"
  exit 1
}
puts "REGISTER FILE PORT CHECK PASSED"
