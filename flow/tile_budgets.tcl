# DESIGN AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PSF_SDC_FUNC)
source $::env(PSF_FLOW)/tied_gate_clocks.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# An input's share is its arrival at the tile pin. An output's share runs from the tile pin to
# the capturing register's required time, plus the rest of the cycle beyond that time. Each
# group reports its worst over all sixteen tiles.
proc worst_input {pattern} {
  set worst 0.0
  foreach pin [get_pins u_tile_*/$pattern] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    foreach path [find_timing_paths -to $pin -path_delay max -corner slow] {
      set worst [expr {max($worst, [get_property [lindex [get_property $path points] end] arrival])}]
    }
  }
  return $worst
}

proc worst_output {pattern} {
  set worst 0.0
  foreach pin [get_pins u_tile_*/$pattern] {
    if {[get_property $pin direction] != "output"} {
      continue
    }
    foreach path [find_timing_paths -from $pin -path_delay max -corner slow] {
      set arrival_at_pin 0.0
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] == [get_full_name $pin]} {
          set arrival_at_pin [get_property $point arrival]
        }
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set required [expr {$arrival + [get_property $path slack]}]
      set period [get_property [get_clocks core_clk] period]
      set worst [expr {max($worst, $arrival - $arrival_at_pin + $period - $required)}]
    }
  }
  return $worst
}

foreach group {rst adv bc_* kl_* sd_* scan_en scan_in} {
  puts [format "TILE BUDGET input  %-8s top side %6.1f ps" $group [worst_input $group]]
}
foreach group {rt_* scan_out} {
  puts [format "TILE BUDGET output %-8s top side %6.1f ps" $group [worst_output $group]]
}
