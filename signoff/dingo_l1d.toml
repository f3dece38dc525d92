include = ["signoff/dingo_l1d.limits.toml", "signoff/dingo_l1d.bumps.toml", "signoff/dingo_l1d.common.toml"]
design = "design.json"

[vars]
final = "build/dingo_l1d/final"

[files]
synth = "build/dingo_l1d/synth/dingo_l1d.v"
def = "$final/dingo_l1d.def"
gds = "$final/dingo_l1d.gds"
