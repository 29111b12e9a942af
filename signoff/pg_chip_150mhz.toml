# Pattern timing chip, 150 MHz speed grade

include = ["signoff/pg_chip_150mhz.limits.toml", "signoff/pg_chip_common.toml"]
design = "design.json"

# Gearbox buffers of 256 words and the descriptor table
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench takes twelve runs at most: the two runs of the overflow stop and
# ten of the others. The runs spi and restart_late run here, where coverage and
# mutants count them and every run must pass with no mutant on.
[[extra_bench]]
top = "pg_chip_tb"
files = ["tb/pg_chip_tb.sv"]
plusargs = ["+test=spi +verilator+error+limit+10000", "+test=restart_late +verilator+error+limit+10000"]

# Overflows that the locked bench does not send: during a restart, still
# crossing when a datapath reset starts, in bist mode and in scan capture
[[extra_bench]]
top = "pg_chip_extra_tb"
files = ["tb/pg_chip_extra_tb.sv"]
plusargs = ["+test=overflow_restart +verilator+error+limit+10000", "+test=overflow_reset +verilator+error+limit+10000",
            "+test=overflow_bist +verilator+error+limit+10000", "+test=overflow_capture +verilator+error+limit+10000"]

# Flow results; the ECO stage reads this configuration's parasitics of the
# filled layout, with layout = "12_final"
[vars]
flow = "build/flow"
layout = "final"

[files]
synth = "$flow/1_synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"
