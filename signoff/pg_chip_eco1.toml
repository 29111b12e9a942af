include = ["signoff/pg_chip_eco1.limits.toml", "signoff/pg_chip_common.toml"]
design = "eco/pg_chip_eco1.json"

# Runs of the overflow stop, beside the twelve runs of release 1.0
[[extra_bench]]
top = "pg_chip_tb"
files = ["build/eco1/src/tb/pg_chip_tb.sv"]
plusargs = ["+test=overflow +verilator+error+limit+10000", "+test=overflow_queue +verilator+error+limit+10000"]

# ECO results
[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"
