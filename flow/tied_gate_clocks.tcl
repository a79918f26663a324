# CLOCKS ALREADY DEFINED
# Clock gates whose enable is tied high (free-running control registers, the cfg divider)
# pass no clock edge in OpenSTA, which leaves their registers untimed in the flow. Each such
# gate gets a combinational generated clock on its output, mastered by its input's clock. The
# gate's own delay is then missing from that clock's latency, which matters only once the tree
# is built. Sign-off times these gates without this.
set defined {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend defined [get_full_name $source]
  }
}

set tied_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set output [get_pins $name/GCLK]
  if {[get_full_name $output] in $defined} {
    continue
  }
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $name/ENA]] -filter "direction == output"]
  if {[llength $drivers] != 1 || ![string match TIEHI* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    continue
  }
  set masters [get_property [get_pins $name/CLK] clocks]
  if {![llength $masters]} {
    continue
  }
  # The name starts with the master's, so that constraints can name a clock's family.
  set master [get_name [lindex $masters 0]]
  create_generated_clock -name ${master}_tied_[incr tied_gates] -combinational \
    -source [get_pins $name/CLK] -master_clock $master $output
}
puts "Defined $tied_gates clocks on clock gates with a tied enable."
