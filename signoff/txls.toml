include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml", "signoff/txls.power.toml"]
design = "build/txls/design.json"
patience = 2

# release 1.0
[files]
synth = "build/txls/synth/txls.v"
def = "build/txls/final.def"
gds = "build/txls/orfs/results/asap7/txls/base/6_final.gds"
