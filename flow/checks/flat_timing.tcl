# Setup and hold of psf_top with all 16 tiles flat, in one mode and at one corner. Run as
#   sta -no_init -no_splash -threads 4 -exit flow/checks/flat_timing.tcl
# with PSF_CHECK_MODE (func or shift) and PSF_CHECK_CORNER (slow or fast). Exits 1 on any
# negative slack.
source [file join [file dirname [info script]] design.tcl]
set mode [check_setting PSF_CHECK_MODE func]
set corner [check_setting PSF_CHECK_CORNER slow]
set out [check_setting PSF_CHECKS_OUT build/checks]/flat_timing
file mkdir $out

# One corner to a session, because with several loaded a generated clock's latency mixes them.
read_flat_design $corner
read_mode_constraints constraints/psf_top.$mode.sdc

# PARASITICS
# Every driver with a load must carry parasitics, in the top and in each copy of the tile.
set annotation $out/${mode}_${corner}_parasitics.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle
set unannotated 0
set listing 0
foreach line $lines {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found (\d+) partially} $line -> partial]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
puts "FLAT $mode $corner drivers_without_parasitics $unannotated partially_annotated $partial"

# PATHS
set report $out/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 >> $report

# FIGURES
set failed [expr {$unannotated || $partial}]
if {$failed} {
  puts "FINDING: drivers with loads but no parasitics, listed in $annotation"
}
set endpoints [sta::endpoint_count]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  puts [format "FLAT %s %s %s worst_slack_ps %.1f tns_ps %.1f violating_endpoints %d endpoints %d" \
    $mode $corner $check $worst $total $violating $endpoints]
  if {$worst < 0} {
    set failed 1
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "FINDING: %s %s at %s: %.1f ps from %s to %s" $mode $check $corner $worst \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# SCAN LINKS BETWEEN THE LEVELS
# Each chain leaves its tile at scan_out for the top's flops. The hold slack of that link and
# whether a repair cell sits on it decide whether a lockup latch is needed there.
if {$mode == "shift"} {
  for {set index 0} {$index < 16} {incr index} {
    set link [get_pins u_tile_$index/scan_out]
    set path [lindex [find_timing_paths -path_delay min -through $link -group_path_count 1] 0]
    if {$path == ""} {
      puts "FINDING: no hold path through u_tile_$index/scan_out"
      set failed 1
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $link] -filter "direction == input"]
    set cells [lsort -unique [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}]]
    set cells [lsearch -all -inline -not -exact $cells psf_tile]
    puts [format "FLAT %s %s level_link u_tile_%d hold_slack_ps %.1f to %s loads %s" $mode $corner $index \
      [get_property $path slack] [get_full_name [get_property $path endpoint]] [join $cells ,]]
  }
}

# HOLD BUFFERS OF THE TOP
# Hold repair names its buffers holdN. Delay cells (HB*) are counted too, in case repair was
# allowed to use them.
set hold_buffers 0
set delay_cells 0
foreach cell [get_cells *] {
  if {[regexp {^hold[0-9]+$} [get_name $cell]]} {
    incr hold_buffers
  }
  if {[string match HB* [get_property $cell ref_name]]} {
    incr delay_cells
  }
}
puts "FLAT top hold_buffers $hold_buffers delay_cells $delay_cells"

if {$failed} {
  puts "FLAT TIMING FAILED: $mode at $corner, paths in $report"
  exit 1
}
puts "FLAT TIMING PASSED: $mode at $corner"
