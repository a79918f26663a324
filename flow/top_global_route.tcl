# CLOCK ROUTING RULES
# Where overflow remains, the global router gives up the wide rule of one clock net
# at a time and runs all its extra iterations again for each (GRT-0273 in runs top-14 to
# top-16, over an hour without ending). The tree builder's rules on its own nets are therefore
# removed, and those nets' slew and delay are checked on the routed layout. The drawn trunk
# nets keep their wide rule: without it the six cfg trunk stages of routed top-24 took
# 45 to 68 ps each, of which the buffers at their loads account for about 30 ps.
set relaxed 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL"} {
    continue
  }
  if {[$rule getName] == "clock_trunk"} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  incr relaxed
}
utl::info FLW 958 "Removed the routing rule of $relaxed clock nets and kept it on $kept trunk nets."
