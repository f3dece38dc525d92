# The router keeps given nets to a range of layers; the clock trunk takes M6 and M7.
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
