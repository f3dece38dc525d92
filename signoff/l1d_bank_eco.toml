include = ["signoff/l1d_bank.limits.toml", "signoff/l1d_bank.common.toml"]

# The bank of the release, laid out by the bank's flow from the patched copy of the RTL
# (flow/eco_bank.mk), with release 1.0's floorplan, pin, macro and grid scripts. The
# design is the patched copy of the RTL and bench.
design = "build/eco/l1d_bank.json"

[files]
synth = "build/l1d_bank_release/synth/l1d_bank.v"
def = "build/l1d_bank_release/final/l1d_bank.def"
gds = "build/l1d_bank_release/final/l1d_bank.gds"

# The outline, ports, pins and their order are release 1.0's, which the top's eight
# placements and the bank budget rest on. Placement, clock tree and logic are new.
[frozen]
start = "build/l1d_bank/final/l1d_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals from the trial of release 1.3's bank on the same databases (record l1d_bank-12),
# where the frozen check counted 5,220 cells added and 4,451 removed against release
# 1.0's bank.
[[goal]]
figure = "cells_added"
max = 5400

[[goal]]
figure = "cells_removed"
max = 4600

# HAND-OFF FILES
[[rebuilt]]
committed = "handoff/l1d_bank.func.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.func.budget.sdc"

[[rebuilt]]
committed = "handoff/l1d_bank.shift.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.shift.budget.sdc"
