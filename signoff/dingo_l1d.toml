include = ["signoff/dingo_l1d.limits.toml", "signoff/dingo_l1d.bumps.toml"]
design = "design.json"

[files]
synth = "build/dingo_l1d/synth/dingo_l1d.v"
def = "build/dingo_l1d/final/dingo_l1d.def"
gds = "build/dingo_l1d/final/dingo_l1d.gds"

[[mode]]
name = "func"
sdc = ["constraints/dingo_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dingo_l1d.shift.sdc"]

[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank/abstract/l1d_bank.lef"
gds = "build/l1d_bank/final/l1d_bank.gds"
lib = { slow = "build/l1d_bank/abstract/l1d_bank_slow.lib", fast = "build/l1d_bank/abstract/l1d_bank_fast.lib", typical = "build/l1d_bank/abstract/l1d_bank_typical.lib" }
report = "build/signoff/l1d_bank/report.json"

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
reason = "the top's own flops are swapped to scan flops and stitched after global placement, between the banks' chains and the scan outputs"
