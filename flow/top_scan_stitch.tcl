source $::env(PSF_FLOW)/scan_stitch.tcl

# CLOCK DOMAIN ORDER
# The flow times scan links with the functional clocks, where a cfg register clocks about
# 100 ps after a core register. A link from a core register into a cfg register then reads as
# a hold miss that exists in no mode, and its hold buffers cost setup (run top-13). The cfg
# registers of each chain are therefore moved ahead of its core registers, so a chain crosses
# between the domains at most once, from cfg to core.
set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 16 && $net != "NULL"} {incr level} {
    set driver [clock_driver $net]
    if {$driver == "NULL"} {
      return core
    }
    if {[$driver getName] == "u_clock_reset.u_clock_divider.u_clock_gate"} {
      return cfg
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return core
    }
  }
  return core
}

set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  # Walk the chain back from the tile's scan input to its head.
  set order {}
  set net [[[$block findInst u_tile_$chain] findITerm scan_in] getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver == "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set order [linsert $order 0 $driver]
    set net [[$driver findITerm SI] getNet]
  }
  set head $net

  set cfg_flops {}
  set core_flops {}
  foreach flop $order {
    if {[clock_domain $flop] == "cfg"} {
      lappend cfg_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
  if {![llength $cfg_flops]} {
    continue
  }

  set tile_input [[$block findInst u_tile_$chain] findITerm scan_in]
  $tile_input disconnect
  $tile_input connect [link_flops $block $head [concat $cfg_flops $core_flops]]
  incr moved [llength $cfg_flops]
  utl::info FLW 924 "Chain $chain: [llength $cfg_flops] cfg flops ahead of [llength $core_flops] core flops."
}
utl::info FLW 925 "Moved $moved cfg flops to the heads of their chains."
