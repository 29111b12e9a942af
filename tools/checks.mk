# Simulator command lines of the own checks

# Four states from X with the kit's cell models. Specify blocks are left
# out, so every cell switches at once and the timing checks stay silent.
# {top} and {files} are filled in by the check.
CHECK_SIM = poppy sim -nospecify --seed 1 --top {top} -f {files}

# Bench runs of tests/bench.mk outside the sign-off command, with its simulator
# options: BENCH_SIM writes a bench's C++ (the target adds --Mdir, --top-module
# and the files), and BENCH_SIM_COMPILE, given that folder, builds it
BENCH_SIM = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
BENCH_SIM_COMPILE = env -u MAKEFLAGS -u MAKELEVEL make -s -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 OBJCACHE= -C

# Cell models of those benches from Liberty, with no delay: $(1) the Liberty
# files, $(2) the Verilog written
BENCH_CELLS = yosys -q -p '$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)'
