# SLEW AND LENGTH
# Bank outputs and the last drivers before the north banks cross up to 400 um of strip
# and margin. A length limit puts repeaters on these wires where rows allow them.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin 10 -cap_margin 10

# SETUP
# Setup is repaired on the legal placement, so that the long buses get buffer chains
# sized for their timing and not only for slew. Hold waits for the clock tree. Cell
# area is cheap here (the strip is 90% free), so speed is priced higher than the
# default through the tool layer's pricing hook. The first call stops early on the far
# misses it starts from, and a second call takes up the near misses it leaves.
if {[info exists ::env(REPAIR_PRICING_TCL)]} {
  source $::env(REPAIR_PRICING_TCL)
}
repair_timing -setup -max_passes 4 -verbose
repair_timing -setup -max_passes 4 -verbose
