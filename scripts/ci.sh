#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

# Drop the flow's Liberty list, which the simulator's makefiles would link
unset LIBS
mkdir -p build
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step and count its result
run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of its log:"
        tail -n 40 "$log_dir/$name.log"
    fi
}

run_step model /usr/bin/python3 -m pytest -q model
run_step signoff-function signoff run signoff/pg_chip_150mhz.toml --only lock,design,bench,mutants,coverage -j 8 \
    --out build/ci/signoff
run_step flow make ci-flow
run_step equivalence make equivalence
run_step signoff-early make early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
