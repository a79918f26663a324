# SCAN FLOPS
# Both flop kinds give only QN, so the function is unchanged. SI stays open until the chain
# is stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    utl::error FLW 911 "No scan flop for $master_name."
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr replaced
}

# CHECK
# A flop of any other kind would leave a hole in the chain. The reset synchronizers' stages
# clear asynchronously, which no scan flop of the kit can, and stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getName]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* $kind] && ![string match ICG* $kind] && ![string match DFFASRHQN* $kind]} {
    utl::error FLW 912 "[$inst getName] ([$master getName]) has no scan replacement."
  }
}
utl::info FLW 913 "Replaced $replaced flops by scan flops."
