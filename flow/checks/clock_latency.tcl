# Clock arrival and slew at every flop (top and all tiles, flat), at every SRAM clock pin and
# at the cfg_clk pin, in functional mode at one corner. Writes CORNER.tsv for
# flow/checks/clock_report.py. Run as
#   sta -no_init -no_splash -threads 4 -exit flow/checks/clock_latency.tcl
# with PSF_CHECK_CORNER (slow, fast or typical).
source [file join [file dirname [info script]] design.tcl]
set corner [check_setting PSF_CHECK_CORNER slow]
set out [check_setting PSF_CHECKS_OUT build/checks]/clock
file mkdir $out

# The tree is what this check measures, so its clocks are always propagated.
read_flat_design $corner
set ::env(PSF_CHECK_IDEAL) 0
read_mode_constraints constraints/psf_top.func.sdc

# Arrivals count from the clock edge at the SDC's driving cell outside the core_clk pin, as
# sign-off's clock figures do. The part up to the pin's loads is printed beside them.
set pin_loads {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend pin_loads $arrival
  }
}
if {![llength $pin_loads]} {
  error "the core_clk pin drives nothing"
}

# SINKS
# Clock gates are no sinks, and the SRAMs, which OpenSTA counts among the registers, are taken
# apart. Clock pins are read at their rising edge, since every flop of the design is
# positive-edge triggered.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  lappend sinks [list flop $pin]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  lappend sinks [list sram [get_pins [get_full_name $cell]/clk]]
}

# Arrivals that a pin lacks are written as nan.
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e9} {
    return [format %.2f $value]
  }
  return nan
}

set handle [open $out/$corner.tsv w]
puts $handle "kind\tclock\tpin\tearly_ps\tlate_ps\tslew_ps\tfall_early_ps\tfall_late_ps"
set stray 0
foreach sink $sinks {
  lassign $sink kind pin
  set clocks [get_property $pin clocks]
  # A pin's arrival is the latest of all its clocks, so a sink must have exactly one.
  if {[llength $clocks] != 1} {
    incr stray
    puts "FINDING: [llength $clocks] clocks reach [get_full_name $pin]"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" $kind [get_name $clocks] [get_full_name $pin] $early $late \
    [arrival $pin slew_max_rise] [arrival $pin arrival_min_fall] [arrival $pin arrival_max_fall]]
}

# FORWARDED CLOCK
# The cfg_clk pin also carries cfg_clk_pin, whose edges are cfg_clk's, so its arrivals are
# those of cfg_clk. A fall arrival includes the time of the falling edge.
set port_pin [sta::get_port_pin_error port [get_ports cfg_clk]]
puts $handle [format "port\tcfg_clk\tcfg_clk\t%s\t%s\t%s\t%s\t%s" [arrival $port_pin arrival_min_rise] \
  [arrival $port_pin arrival_max_rise] [arrival $port_pin slew_max_rise] [arrival $port_pin arrival_min_fall] \
  [arrival $port_pin arrival_max_fall]]
close $handle
puts [format "CLOCK %s sinks %d without one clock %d, late arrival at the core_clk pin's loads %.1f to %.1f ps" \
  $corner [llength $sinks] $stray [tcl::mathfunc::min {*}$pin_loads] [tcl::mathfunc::max {*}$pin_loads]]
if {$stray} {
  exit 1
}
