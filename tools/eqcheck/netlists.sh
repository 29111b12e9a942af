#!/usr/bin/env bash
# Equivalence of two synthesized netlists of one part, register by register
#
# usage: tools/eqcheck/netlists.sh GOLDEN.v CANDIDATE.v
# Only exit 0 means that the two were proved equal.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
golden=$(readlink -f "${1:?usage: tools/eqcheck/netlists.sh GOLDEN.v CANDIDATE.v}")
candidate=$(readlink -f "${2:?usage: tools/eqcheck/netlists.sh GOLDEN.v CANDIDATE.v}")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
top=${DESIGN:-pg_chip}
buffer=${BUFFER_MACRO:-RM_IHPSG13_2P_256x32_c2_bm_bist}
work_root=${EQUIV_ROOT:-build}

# Work in the real folder, inputs one level down, as for the RTL proof
mkdir -p "$work_root"
work=$(readlink -f "$work_root")/eqcheck_netlists
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Read the pads as buffers, as the RTL proof does
sed -e '/pad_cell *: *true *;/d' -e '/is_pad *: *true *;/d' \
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" > "$work/in/sg13g2_io_logic.lib"
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib', 'in/sg13g2_io_logic.lib', '$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/${buffer}_slow_1p08V_125C.lib']
registers: paired
clock: ['core_clk', 'link_clk', 'spi_sclk']
control_rule: off
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
threads: 4
JOB

# Run the proof
echo "eqcheck: proving $(basename "$candidate") equal to $(basename "$golden"), register by register"
status=0
(cd "$work" && eqcheck --config job.yaml > out/run.log 2>&1) || status=$?
grep -m1 "Verdict" "$work/out/run.log" | sed 's/^.*Verdict/Verdict/' || tail -5 "$work/out/run.log"
echo "eqcheck: exit $status (log in $work/out/run.log)"
exit $status
