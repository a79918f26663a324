# DESIGN AND CONSTRAINTS
# The mode's own SDC is read here, not the flow's canonical copy, so that a name it does not
# find shows as an STA warning in this log, which the Makefile then rejects.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PSF_CHECK_ODB)
read_sdc $::env(PSF_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# ENDPOINTS
# In shift mode every clock gate has its test enable held at 1, which OpenSTA does not pass
# as a clock edge, so the endpoint check runs in the flow and functional modes only.
if {![string match *shift* $::env(PSF_CHECK_SDC)]} {
  sta::redirect_string_begin
  check_setup -verbose
  set findings [string trim [sta::redirect_string_end]]
  if {$findings != ""} {
    puts $findings
    lappend failures "check_setup is not clean"
  }
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid of $net_name: $message"
  }
}

# VERDICT
utl::info FLW 931 "[llength $macros] macros, $open_supplies open supply pins, SDC $::env(PSF_CHECK_SDC)."
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  exit 1
}
puts "CHECK PASSED"
