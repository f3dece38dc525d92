include = ["signoff/dingo_l1d.limits.toml", "signoff/dingo_l1d.bumps.toml", "signoff/dingo_l1d.common.toml"]
design = "design.json"

# The top of release 1.1: release 1.0's routed top after its own ECO, with the budget
# ECO of flow/eco.mk. The RTL is release 1.0's, so equivalence reads the same netlist.
[vars]
final = "build/dingo_l1d/final_budget"
release = "build/dingo_l1d/final_release"

[files]
synth = "build/dingo_l1d/synth/dingo_l1d.v"
def = "$final/dingo_l1d.def"
gds = "$final/dingo_l1d.gds"

# Cells are added, sized and put back on their line. Every port, pin, the outline, the
# clock tree and the logic are kept, and so is the place of every other cell.
[frozen]
start = "$release/dingo_l1d.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# The ECO's own targets, set before its first whole run from the trial on the same
# databases (record dingo_l1d-20): 2,301 cells added and 10,124 nets routed again.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "nets_rerouted"
max = 12000
