include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

[files]
synth = "build/l1d_bank/synth/l1d_bank.v"
def = "build/l1d_bank/final/l1d_bank.def"
gds = "build/l1d_bank/final/l1d_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# BANK PORT BUDGET
# The first budget, from the top's path to the farthest bank: inputs arrive 0.85 ns after
# the mean clock arrival at the bank's registers, outputs must leave 0.55 ns before it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# HAND-OFF FILES
[[rebuilt]]
committed = "handoff/l1d_bank.budget.sdc"
built = "build/handoff/l1d_bank/l1d_bank.budget.sdc"
