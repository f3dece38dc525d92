include = ["signoff/dingo_l1d.limits.toml", "signoff/dingo_l1d.bumps.toml", "signoff/dingo_l1d.common.toml"]

# The top of release 1.2: the routed top of release 1.1, unchanged, with the bank of the
# R4-1 ECO in all eight placements (flow/eco_bank.mk). The design holds the patched
# bank RTL and bench. The top's own netlist is release 1.1's, since the bank is a box
# in the top's synthesis.
design = "build/eco/dingo_l1d.json"

[vars]
final = "build/eco/dingo_l1d/final"

[files]
synth = "build/dingo_l1d/synth/dingo_l1d.v"
def = "$final/dingo_l1d.def"
gds = "$final/dingo_l1d.gds"

# The top's DEF is release 1.1's, byte for byte, and the frozen check refuses a start
# that is the final layout itself. It starts from release 1.1's routed netlist, so the
# ports, every cell and connection, the clock tree and the logic are compared.
[frozen]
start = "build/dingo_l1d/results/asap7/dingo_l1d/budget/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# The trial on the same databases (record dingo_l1d-21) counted no cell added, removed
# or resized; the netlist start has no wires, so no net is counted as rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# BANK
[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank/abstract_eco/l1d_bank.lef"
gds = "build/l1d_bank/final_eco/l1d_bank.gds"
lib = { slow = "build/l1d_bank/abstract_eco/l1d_bank_slow.lib", fast = "build/l1d_bank/abstract_eco/l1d_bank_fast.lib", typical = "build/l1d_bank/abstract_eco/l1d_bank_typical.lib" }
report = "build/signoff/l1d_bank_eco/report.json"
