# Pattern timing chip, deep-buffer derivative at 150 MHz

include = ["signoff/pg_chip_deep.limits.toml", "signoff/pg_chip_common.toml"]
design = "design_deep.json"

# Gearbox buffers of 512 words and the descriptor table
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The runs spi and restart_late run here, as for the 150 MHz part
[[extra_bench]]
top = "pg_chip_tb"
files = ["tb/pg_chip_tb.sv"]
defines = ["PG_CHIP_DEEP"]
plusargs = ["+test=spi +verilator+error+limit+10000", "+test=restart_late +verilator+error+limit+10000"]

# Overflows that the locked bench does not send, as for the 150 MHz part
[[extra_bench]]
top = "pg_chip_extra_tb"
files = ["tb/pg_chip_extra_tb.sv"]
defines = ["PG_CHIP_DEEP"]
plusargs = ["+test=overflow_restart +verilator+error+limit+10000", "+test=overflow_reset +verilator+error+limit+10000",
            "+test=overflow_bist +verilator+error+limit+10000", "+test=overflow_capture +verilator+error+limit+10000"]

# Flow results of the derivative's own build folder
[vars]
flow = "build/deep/flow"
layout = "final"

[files]
synth = "$flow/1_synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"
