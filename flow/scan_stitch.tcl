# CHAIN ORDER
set block [ord::get_db_block]
set core [$block getCoreArea]

# Flops are taken in vertical bands of about 10 um, down one band and up the next, so each
# link spans a few microns.
proc serpentine {flops x_low x_high} {
  set band_count [expr {max(2, 2 * int(ceil(($x_high - $x_low) / [ord::microns_to_dbu 20.0])))}]
  set band_width [expr {double($x_high - $x_low) / $band_count}]
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members {}
    foreach flop $flops {
      lassign [[lindex $flop 0] getLocation] x y
      if {min($band_count - 1, max(0, int(($x - $x_low) / $band_width))) == $band} {
        lappend members [list [lindex $flop 0] $y]
      }
    }
    set direction [expr {$band % 2 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

proc new_buffer {block name x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that starts a chain: behind the port buffer if port buffering placed one, else behind
# a new buffer, so that the port drives exactly one buffer as every other input does.
proc chain_head {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
      if {$head == "NULL"} {
        set head [odb::dbNet_create $block "[$inst getName]_scan_head"]
        [$inst findITerm Y] connect $head
      }
      return $head
    }
  }
  set buffer [new_buffer $block scan_buffer_[string map {[ _ ] {}} $port_name] {*}[pin_centre $bterm]]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block "[$buffer getName]_scan_head"]
  [$buffer findITerm Y] connect $head
  return $head
}

proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# The RTL ties each scan output low. The tie goes, and the chain's last net drives the port
# through the port buffer, or through a new one where port buffering left none.
proc chain_tail {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver != "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    set tied [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    remove_tie $tied
    return
  }
  set buffer [new_buffer $block scan_buffer_[string map {[ _ ] {}} $port_name] {*}[pin_centre $bterm]]
  set tail [odb::dbNet_create $block "[$buffer getName]_scan_tail"]
  $bterm disconnect
  remove_tie $port_net
  $bterm connect $tail
  [$buffer findITerm Y] connect $tail
  [$buffer findITerm A] connect $net
}

proc link_flops {block head order} {
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] != "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_link"]
      $output connect $previous
    }
  }
  return $previous
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst]
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "psf_tile"} {
    lappend tiles $inst
  }
}

if {![llength $tiles]} {
  # TILE CHAIN
  set order [serpentine $flops [$core xMin] [$core xMax]]
  set last [link_flops $block [chain_head $block scan_in] $order]
  chain_tail $block scan_out $last
  utl::info FLW 922 "Stitched [llength $order] scan flops into one chain."
} else {
  # TOP CHAINS
  # Each top flop joins the chain of the nearest tile: the column by x, and the row by the
  # side of the spine's centre line that the flop lies on.
  set side [ord::microns_to_dbu $::env(PSF_TILE_SIDE)]
  set pitch [expr {$side + [ord::microns_to_dbu $::env(PSF_CHANNEL)]}]
  set middle [expr {[$core yMin] + $side + [ord::microns_to_dbu $::env(PSF_SPINE)] / 2}]
  for {set chain 0} {$chain < 16} {incr chain} {
    set segment($chain) {}
  }
  foreach flop $flops {
    lassign [[lindex $flop 0] getLocation] x y
    set column [expr {min(7, max(0, ($x - [$core xMin]) / $pitch))}]
    set chain [expr {$y < $middle ? $column : $column + 8}]
    lappend segment($chain) $flop
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst u_tile_$chain]
    set tile_input [$tile findITerm scan_in]
    if {[$tile_input getNet] != "NULL"} {
      $tile_input disconnect
    }
    set column_low [expr {[$core xMin] + ($chain % 8) * $pitch}]
    set order [serpentine $segment($chain) $column_low [expr {$column_low + $pitch}]]
    $tile_input connect [link_flops $block [chain_head $block scan_in\[$chain\]] $order]

    set tile_output [$tile findITerm scan_out]
    set tile_net [$tile_output getNet]
    if {$tile_net == "NULL"} {
      set tile_net [odb::dbNet_create $block u_tile_${chain}_scan_out]
      $tile_output connect $tile_net
    }
    chain_tail $block scan_out\[$chain\] $tile_net
    utl::info FLW 923 "Chain $chain: [llength $order] top flops, then tile u_tile_$chain."
  }
}

# SUPPLY PINS
# The port buffers above, and the buffers of timing-driven placement, join no supply net
# until the rules from the power grid are applied again.
global_connect
