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

# Every port, pin, the pin order, the outline, the clock tree and the logic are kept.
# Placement is not: the ECO puts the repeater chains of detoured paths back on their
# line (134 cells) and legalizes the cells that it grows next to where they stood, so
# about a thousand cells move (trial of record dingo_l1d-20: 1,048). Their count is a
# goal below.
[frozen]
start = "$release/dingo_l1d.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# The ECO's own targets, set before its whole runs from the trials on the same
# databases (record dingo_l1d-20): 2,348 cells added and 1,048 cells moved. The first
# target for rerouted nets, 12,000, came from the ECO's own count of the nets it routes
# again (9,426); the frozen check also counts the nets whose wires the router moved to
# make way, 16,164 in the first whole run (record release-02), which missed it. The
# target now stands on that count.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "nets_rerouted"
max = 17000

[[goal]]
figure = "cells_moved"
max = 1200

# BANK
# Release 1.0's routed bank in all eight placements.
[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank/abstract/l1d_bank.lef"
gds = "build/l1d_bank/final/l1d_bank.gds"
lib = { slow = "build/l1d_bank/abstract/l1d_bank_slow.lib", fast = "build/l1d_bank/abstract/l1d_bank_fast.lib", typical = "build/l1d_bank/abstract/l1d_bank_typical.lib" }
report = "build/signoff/l1d_bank/report.json"
