# Pattern timing chip, 150 MHz speed grade

include = ["signoff/pg_chip_150mhz.limits.toml", "signoff/pg_chip_common.toml"]
design = "design.json"

# The bench takes twelve runs at most: the two runs of the overflow stop and
# ten of the others. The runs spi and restart_late run here, where coverage and
# mutants count them and every run must pass with no mutant on.
[[extra_bench]]
top = "pg_chip_tb"
files = ["tb/pg_chip_tb.sv"]
plusargs = ["+test=spi +verilator+error+limit+10000", "+test=restart_late +verilator+error+limit+10000"]

# Flow results
[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
