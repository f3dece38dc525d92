# SETUP REPAIR AT PLACEMENT
# Setup is repaired once on the global placement, so that the long buses get buffer
# chains sized for their timing and not only for slew. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -max_passes 4 -verbose
