include = ["signoff/l1d_bank.limits.toml", "signoff/l1d_bank.common.toml"]
design = "designs/l1d_bank.json"

[files]
synth = "build/l1d_bank/synth/l1d_bank.v"
def = "build/l1d_bank/final/l1d_bank.def"
gds = "build/l1d_bank/final/l1d_bank.gds"

# HAND-OFF FILES
[[rebuilt]]
committed = "handoff/l1d_bank.func.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.func.budget.sdc"

[[rebuilt]]
committed = "handoff/l1d_bank.shift.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.shift.budget.sdc"
