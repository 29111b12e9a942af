include = ["signoff/pg_chip_eco1.limits.toml", "signoff/pg_chip_common.toml"]
design = "eco/pg_chip_eco1.json"

# The bench takes twelve runs at most: the two runs of the overflow stop and
# ten of release 1.0's. Release 1.0's other two runs, spi and restart_late,
# run here, where coverage and mutants run them and every run must pass with
# no mutant on.
[[extra_bench]]
top = "pg_chip_tb"
files = ["build/eco1/src/tb/pg_chip_tb.sv"]
plusargs = ["+test=spi +verilator+error+limit+10000", "+test=restart_late +verilator+error+limit+10000"]

# The ECO starts from release 1.0's final layout, as make rebuilds it from
# the frozen RTL and flow
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core/u_out_packer/playback_stopped$_*", "u_core/u_out_packer/stop_word$_*"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the new stop register is a flop on a leaf of the core clock tree, which it joins as a new sink. The check holds the listed layers unchanged, so the ECO's wires and vias may change only Metal1 to Metal5 and the vias between them"

# The ECO's own targets: the stop latency of the interface, no cell moved,
# and half again the cells and nets of the estimate in the ECO's run record
[[goal]]
figure = "bench_overflow_stop_cycles"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "nets_rerouted"
max = 145

# ECO results
[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"
