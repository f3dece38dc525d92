include = ["signoff/dingo_l1d.limits.toml", "signoff/dingo_l1d.bumps.toml", "signoff/dingo_l1d.common.toml"]
design = "design.json"

[vars]
final = "build/dingo_l1d/final"

[files]
synth = "build/dingo_l1d/synth/dingo_l1d.v"
def = "$final/dingo_l1d.def"
gds = "$final/dingo_l1d.gds"

# BANK
# Release 1.0's routed bank in all eight placements.
[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank/abstract/l1d_bank.lef"
gds = "build/l1d_bank/final/l1d_bank.gds"
lib = { slow = "build/l1d_bank/abstract/l1d_bank_slow.lib", fast = "build/l1d_bank/abstract/l1d_bank_fast.lib", typical = "build/l1d_bank/abstract/l1d_bank_typical.lib" }
report = "build/signoff/l1d_bank/report.json"
