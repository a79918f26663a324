# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at the signal average (51 ohm/um). The tile's tree runs
# on M4 and M5, at about 20 ohm/um.
set_wire_rc -clock -layer M5

# TREE
# The top balances its spine registers against the tile's own insertion delay, so the tile
# gets a plain tree from the pin at the spine edge. The scan flops, clock gates and the
# flops behind each gate are sinks of one tree.
