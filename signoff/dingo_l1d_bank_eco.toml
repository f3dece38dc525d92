include = ["signoff/dingo_l1d.limits.toml", "signoff/dingo_l1d.bumps.toml", "signoff/dingo_l1d.common.toml"]

# The top of release 1.3: release 1.1's routed top with its ECO for the store port and
# the new bank's pins (flow/dingo_l1d/eco_release_1_2.tcl) and the bank of release 1.3 in
# all eight placements (flow/eco_bank.mk). The design holds the patched RTL and bench,
# and the top's netlist is the patched RTL's own synthesis.
design = "build/eco/dingo_l1d.json"

[vars]
final = "build/eco/dingo_l1d/final"

[files]
synth = "build/eco/dingo_l1d_synth/synth/dingo_l1d.v"
def = "$final/dingo_l1d.def"
gds = "$final/dingo_l1d.gds"

# Ports, pins, pin order, outline, clock tree and placement are kept: no start cell moves,
# is resized or goes. The logic is not kept, since the store port's valid and ready are
# gated and fifteen bank pins get a buffer.
[frozen]
start = "build/dingo_l1d/final_budget/dingo_l1d.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets, from the trial on release 1.1's routed top with release 1.3's
# bank (record dingo_l1d-23): 18 cells added, none moved or resized, 53 nets rerouted by
# the frozen check's count.
[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# BANK
[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank_release/abstract/l1d_bank.lef"
gds = "build/l1d_bank_release/final/l1d_bank.gds"
lib = { slow = "build/l1d_bank_release/abstract/l1d_bank_slow.lib", fast = "build/l1d_bank_release/abstract/l1d_bank_fast.lib", typical = "build/l1d_bank_release/abstract/l1d_bank_typical.lib" }
report = "build/signoff/l1d_bank_eco/report.json"
