#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
    local name=$1
    shift
    local started=$(date +%s)
    echo "ci: $name started"
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - started )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $(( $(date +%s) - started )) s, last lines of build/ci/$name.log:"
        tail -n 30 build/ci/$name.log
    fi
}

# Check that a signoff log ends in the verdict that an --only or --early run can give
signoff_step() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log"
}

# Function checks of each level, side by side with the flow
bench() {
    signoff_step build/ci/signoff_$1.out signoff run signoff/$1.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_$1
}

# Flow of the tile through global placement, then its checks
flow() {
    make tile-place &&
    signoff_step build/ci/early_tile.out signoff run signoff/correlator_tile.toml -j 4 \
        --early build/correlator_tile/4_place.odb --out build/signoff/early_tile &&
    make synth-top &&
    signoff_step build/ci/early_top.out signoff run signoff/correlator.toml -j 4 \
        --early build/correlator/synth/synth.v --out build/signoff/early_top &&
    make check-tile check-negative
}

# Lock check of the ECO configurations, which needs no build
# Where no lock stands beside the checkout, the lock check has nothing to
# judge and a run of it alone fails, so the design check runs with it.
eco_lock() {
    signoff_step build/ci/eco_lock.out signoff run signoff/correlator_tile_eco.toml \
        --only lock,design --out build/signoff/ci_tile_eco_lock
}

top_eco_lock() {
    signoff_step build/ci/top_eco_lock.out signoff run signoff/correlator_eco.toml \
        --only lock,design --out build/signoff/ci_top_eco_lock
}

step model python3 -m unittest discover -s model
step eco_lock eco_lock
step top_eco_lock top_eco_lock
step cases python3 model/make_cases.py --check
step gate_activity make check-gate-activity
step gate_activity_negative make check-gate-activity-negative
step survivors make check-survivors check-survivors-negative

bench correlator_tile > build/ci/signoff_correlator_tile.log 2>&1 &
tile_job=$!
bench correlator > build/ci/signoff_correlator.log 2>&1 &
top_job=$!
step flow flow
step bench_tile wait $tile_job
step bench_top wait $top_job
for name in correlator_tile correlator; do
    tail -n 25 build/ci/signoff_$name.log
done

echo "ci: ${failures[*]:-no step} failed"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
