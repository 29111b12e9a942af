#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

# Drop the flow's Liberty list, which the simulator's makefiles would link
unset LIBS
mkdir -p build
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one step, keep its log and write its result
run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo passed > "$log_dir/$name.result"
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        echo failed > "$log_dir/$name.result"
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of its log:"
        tail -n 40 "$log_dir/$name.log"
    fi
}

# Check one part: function, the flow through placement, equivalence of its
# stitched netlist and the early sign-off run
run_part() {
    local part="$1"
    local config="$2"
    run_step "$part-signoff-function" signoff run "$config" --only lock,design,bench,mutants,coverage -j 6 \
        --out "$log_dir/signoff_$part"
    run_step "$part-flow" make PART="$part" ci-flow
    run_step "$part-equivalence" make PART="$part" equivalence
    run_step "$part-early" make PART="$part" early
}

start=$SECONDS
run_step model /usr/bin/python3 -m pytest -q model

# Run the two parts side by side, each with its own build folder
run_part 150mhz signoff/pg_chip_150mhz.toml &
run_part deep signoff/pg_chip_deep.toml &
wait

passed=$(grep -l '^passed' "$log_dir"/*.result | wc -l)
failed=$(grep -l '^failed' "$log_dir"/*.result | wc -l)
failures=$(grep -l '^failed' "$log_dir"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
echo "ci: failed steps: ${failures:-none}"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$passed" -eq 9 ] && [ "$failed" -eq 0 ]
