# CLOCK ROUTING RULES
# Where overflow remains, the global router gives up the double-width rule of one clock net
# at a time and runs all its extra iterations again for each (GRT-0273 in runs top-14 to
# top-16, over an hour without ending). The top's clock nets are therefore routed without the
# rule, and their slew and delay are checked on the routed layout. Top-25 kept the rule on the
# twelve drawn trunk nets (CR-14), and its detailed routing still had 21,262 violations after
# three passes against top-24's 3,738, with more hold buffers as well; until the cause is
# known, the trunk goes without the rule too.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 958 "Removed the routing rule of $relaxed clock nets."
