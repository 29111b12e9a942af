include = ["signoff/pg_chip.limits.toml", "signoff/pg_chip_common.toml"]
design = "design.json"

# Flow results
[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
