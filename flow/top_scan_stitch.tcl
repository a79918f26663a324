source $::env(PSF_FLOW)/scan_stitch.tcl

# TILE FIRST, THEN THE TOP
# scan_stitch.tcl links each chain through its top flops and then the tile. Each chain is
# turned round here: the scan input feeds the tile's scan input as in the RTL, and the top
# flops follow the tile's scan output. The tiles' inputs then keep their RTL drivers, which
# sign-off's netlist comparisons need, since their [[inserted]] entry can name block ports
# only (top-18 left 16 tile inputs unmatched). The top's core flops come first, next to the
# tile, and its cfg flops last, so a chain crosses between the domains at most once. The
# gated cfg clock reaches the cfg flops level with the core flops beside them.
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

# Flops behind one clock gate follow each other in a chain, in the order that the placement
# gave them, and the groups follow in the order of their first flop. A scan link between two
# gates' branches crosses their skew, and in top-23 about 3,800 of the 7,219 hold buffers sat
# on such links.
proc by_clock_gate {flops} {
  set groups {}
  foreach flop $flops {
    set driver [clock_driver [[$flop findITerm CLK] getNet]]
    set gate [expr {$driver == "NULL" ? "" : [$driver getName]}]
    dict lappend groups $gate $flop
  }
  return [concat {*}[dict values $groups]]
}

set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  # Walk the chain back from the tile's scan input to its head.
  set tile [$block findInst u_tile_$chain]
  set order {}
  set net [[$tile findITerm scan_in] getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver == "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set order [linsert $order 0 $driver]
    set net [[$driver findITerm SI] getNet]
  }
  set head $net
  if {![llength $order]} {
    continue
  }

  set cfg_flops {}
  set core_flops {}
  foreach flop $order {
    if {[clock_domain $flop] == "cfg"} {
      lappend cfg_flops $flop
    } else {
      lappend core_flops $flop
    }
  }

  # The loads of the tile's scan output lead to the scan_out port. They move to the last flop.
  set tile_net [[$tile findITerm scan_out] getNet]
  set port_loads [$tile_net getITerms]
  set port_terms [$tile_net getBTerms]
  set tile_input [$tile findITerm scan_in]
  $tile_input disconnect
  $tile_input connect $head
  set order [concat [by_clock_gate $core_flops] [by_clock_gate $cfg_flops]]

  # LOCKUP LATCH
  # The link from the tile's last flop to the top's first is a hold race between the levels.
  # In top-23 it met hold at the fast corner in shift mode by -1.8 to 74.5 ps, flat through
  # both levels. A latch beside the tile's scan output, open while the clock is low, takes the
  # tile's clock pin (flow/top_clock.tcl keeps it there). It closes some 150 ps before the
  # tile's flops launch, and passes their bit to the top half a period later.
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
  set box [[$tile findITerm scan_out] getBBox]
  $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$tile findITerm core_clk] getNet]
  [$latch findITerm D] connect $tile_net
  set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $latch_net
  set last [link_flops $block $latch_net $order]
  foreach iterm $port_loads {
    if {[$iterm isInputSignal] && [$iterm getInst] != $tile} {
      $iterm disconnect
      $iterm connect $last
    }
  }
  foreach bterm $port_terms {
    $bterm disconnect
    $bterm connect $last
  }
  incr moved [llength $order]
  utl::info FLW 924 "Chain $chain: tile u_tile_$chain, lockup latch, then [llength $core_flops] core and [llength $cfg_flops] cfg flops."
}
utl::info FLW 925 "Moved $moved top flops behind their tiles."
