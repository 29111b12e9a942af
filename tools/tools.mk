# Tools and their command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
VIEW_TOOL := openroad

# Synthesis runs a Tcl script that takes its inputs from the environment
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout stages run one script each in a fresh session and stop on any Tcl error
PNR = $(PNR_TOOL) -exit -no_init

# Pictures come from the open tool, which reads the DEF
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_init -no_splash

# The GDS is streamed and filled by scripts on KLayout's Python module, and the
# kit's seal ring and fill scripts run in KLayout itself
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),/opt/eda/bin/python3)
KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

# Sign-off
SIGNOFF_TOOL := signoff

# Equivalence of a stitched netlist with the RTL, by stages of synthesis
EQUIV_CHECK = tools/eqcheck/run.sh

# Equivalence of two synthesized netlists of one part, register by register
EQUIV_NETLISTS = tools/eqcheck/netlists.sh
