# The router keeps given nets to a range of layers; the north banks' spans take M7 alone.
set_net_routing -layers M7 $span_nets
