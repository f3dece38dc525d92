include = ["signoff/l1d_bank.limits.toml", "signoff/l1d_bank.common.toml"]

# The bank of release 1.2: release 1.0's routed bank with the functional ECO for review
# finding R4-1 (flow/eco_bank.mk). The design is the patched copy of the RTL and bench,
# and equivalence compares the layout with the patched RTL's own synthesis.
design = "build/eco/l1d_bank.json"

[files]
synth = "build/eco/l1d_bank/synth/l1d_bank.v"
def = "build/l1d_bank/final_eco/l1d_bank.def"
gds = "build/l1d_bank/final_eco/l1d_bank.gds"

# Ports, pins, pin order, outline, clock tree and placement are kept: no start cell moves,
# is resized or goes. The logic is not kept, since the ECO changes the next state of 39
# registers.
[frozen]
start = "build/l1d_bank/final/l1d_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets, set before its whole runs from the trial on the same databases
# (record l1d_bank-09): 339 cells added, 0 moved, 823 nets rerouted by the frozen check's
# count, which includes the nets whose wires the router moved to make way.
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "nets_rerouted"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF FILES
[[rebuilt]]
committed = "handoff/l1d_bank.func.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.func.budget.sdc"

[[rebuilt]]
committed = "handoff/l1d_bank.shift.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.shift.budget.sdc"
