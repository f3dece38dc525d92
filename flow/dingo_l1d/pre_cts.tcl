# CLOCK WIRES
# The tree is routed on M4 and above, so its wires are estimated as M5 rather than by the
# platform's clock figure, which is close to M2's resistance.
set_wire_rc -clock -layer M5

# CLOCK TRUNK
source $::env(TOP_FLOW_DIR)/clock_arrival.tcl
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
