#!/usr/bin/env bash
# Equivalence of a flow netlist with the RTL
#
# usage: tools/eqcheck/run.sh NETLIST.v|LAYOUT.def [STAGES]
# STAGES is the folder that synthesis wrote with -stages; without it the
# search runs unguided. Only exit 0 means that the two were proved equal.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=$(readlink -f "${1:?usage: tools/eqcheck/run.sh NETLIST.v|LAYOUT.def [STAGES]}")
stages=${2:-build/flow/1_synth_stages}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The part: its top, design file, buffer macro and work folder, the 150 MHz
# part's unless the make include says otherwise
top=${DESIGN:-pg_chip}
design_json=${DESIGN_JSON:-design.json}
buffer=${BUFFER_MACRO:-RM_IHPSG13_2P_256x32_c2_bm_bist}
work_root=${EQUIV_ROOT:-build}

# Views as the flow reads them, slow corner, macros last
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/${buffer}_slow_1p08V_125C.lib")
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef"
      "$platform/lef/sg13g2_io.lef" "$platform/lef/bondpad_70x70.lef"
      "$platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
      "$kit/sg13g2_sram/lef/$buffer.lef")
physical="bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
          sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
          sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8"

# Work in the real folder behind build, with the inputs one level down,
# because eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work_root"
work=$(readlink -f "$work_root")/eqcheck
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
echo "eqcheck: working in $work"

# Write the reference from the RTL and include folders that the design file names
mapfile -t rtl < <(python3 -c '
import glob, json, sys
names = []
for pattern in json.load(open(sys.argv[1]))["files"]:
    names += [name for name in sorted(glob.glob(pattern)) if name not in names]
print("\n".join(names))' "$design_json")
mapfile -t include_args < <(python3 -c '
import json, sys
for folder in json.load(open(sys.argv[1]))["inc"]:
    print("-I")
    print(folder)' "$design_json")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
echo "eqcheck: writing the reference from ${#rtl[@]} RTL files"
gatesyn ref --top "$top" "${include_args[@]}" "${lib_args[@]}" --threads 4 -o "$work/in/ref.v" \
    --findings "$work/in/ref.found" "${rtl[@]}" > "$work/out/ref.log" 2>&1 \
    || { tail -20 "$work/out/ref.log"; exit 5; }

# Take the netlist, or write it from the layout without its physical cells
case $netlist in
    *.def)
        echo "eqcheck: writing the netlist of $netlist"
        {
            for lef in "${lefs[@]}"; do
                echo "read_lef $lef"
            done
            echo "read_def $netlist"
            echo "write_verilog -remove_cells {$physical} $work/in/net.v"
        } > "$work/out/netlist.tcl"
        openroad -no_init -exit "$work/out/netlist.tcl" > "$work/out/netlist.log" 2>&1 \
            || { tail -20 "$work/out/netlist.log"; exit 5; }
        ;;
    *.v)
        cp "$netlist" "$work/in/net.v"
        ;;
    *)
        echo "eqcheck: $netlist is neither a netlist nor a DEF" >&2
        exit 5
        ;;
esac

# Read the pads as the buffers that they are. The kit marks them as pad
# cells, which the checker would take as black boxes, so that the held test
# pins, the clocks and the reset would not reach the core.
io_lib=$work/in/sg13g2_io_logic.lib
sed -e '/pad_cell *: *true *;/d' -e '/is_pad *: *true *;/d' "${libs[1]}" > "$io_lib"
libs[1]=$io_lib

# Fill in the job
liberty=$(printf "'%s', " "${libs[@]}")
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
    echo "eqcheck: guided by the synthesis stages in $stages"
else
    hints=""
    echo "eqcheck: no synthesis stages at $stages, so the search runs unguided"
fi
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" -e "s|@TOP@|$top|" tools/eqcheck/job.yaml > "$work/job.yaml"

# Run the proof
echo "eqcheck: proving $(basename "$netlist") equal to the RTL"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml > out/run.log 2>&1) || status=$?
grep -m1 "Verdict" "$work/out/run.log" | sed 's/^.*Verdict/Verdict/' || tail -5 "$work/out/run.log"
echo "eqcheck: exit $status after $((SECONDS - start)) s (log in $work/out/run.log)"
exit $status
