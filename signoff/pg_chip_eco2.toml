# Pattern timing chip, release 2.2: metal-only change on release 2.1's spare cells

include = ["signoff/pg_chip_eco2.limits.toml", "signoff/pg_chip_common.toml"]
design = "eco/pg_chip_eco2.json"

# The bench takes twelve runs at most, which carry the new cases. The runs
# spi and restart_late run here, where coverage and mutants count them.
[[extra_bench]]
top = "pg_chip_tb"
files = ["build/eco2/src/tb/pg_chip_tb.sv"]
plusargs = ["+test=spi +verilator+error+limit+10000", "+test=restart_late +verilator+error+limit+10000"]

# Overflows that the twelve runs do not send: during a restart, still
# crossing when a datapath reset starts, in bist mode and in scan capture
[[extra_bench]]
top = "pg_chip_extra_tb"
files = ["build/eco2/src/tb/pg_chip_extra_tb.sv"]
plusargs = ["+test=overflow_restart +verilator+error+limit+10000", "+test=overflow_reset +verilator+error+limit+10000",
            "+test=overflow_bist +verilator+error+limit+10000", "+test=overflow_capture +verilator+error+limit+10000"]

# Results of the patch stage
[vars]
flow = "build/eco2"
layout = "final"

[files]
synth = "build/eco2/1_synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

# The patch starts from release 2.1's final layout, as main's flow rebuilds
# it, and may change only Metal1 to Metal5 and the vias between them
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_25_sdfrbp_1_0"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "spare_25_sdfrbp_1_0 becomes the MUTE register, a new sink of a core_clk leaf that had a free load; every other cell, place, sink and the tree itself are release 2.1's"

# No cell added, removed, resized or moved, and at most half again the nets
# that the patch stage routes (52 in its run)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78
