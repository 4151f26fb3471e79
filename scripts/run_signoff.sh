#!/usr/bin/env bash
# Full build and sign-off of every level

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
log_dir=build/signoff_logs
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
    local name=$1
    shift
    local started=$(date +%s)
    echo "signoff: $name started"
    if "$@" > $log_dir/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $(( $(date +%s) - started )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $(( $(date +%s) - started )) s, last lines of $log_dir/$name.log:"
        tail -n 30 $log_dir/$name.log
    fi
}

# Accept only a whole run's SIGNOFF PASS
whole_run() {
    signoff run signoff/$1.toml -j $jobs | tee $log_dir/signoff_$1.out
    local status=$?
    [ $status -eq 0 ] && tail -n 1 $log_dir/signoff_$1.out | grep -q '^SIGNOFF PASS'
}

# Build both levels to GDS
# The tile's abstract is written before the top starts, and the top never
# builds it, so the order here is the only one.
step build_tile make tile abstract
[ $failed -eq 0 ] && step build_top make top
if [ $failed -gt 0 ]; then
    echo "signoff: the build failed, nothing is signed off"
    exit 1
fi

# Run the sign-off command on each level, the tile first
step signoff_correlator_tile whole_run correlator_tile
step signoff_correlator whole_run correlator
for name in correlator_tile correlator; do
    grep -E '^(FAIL|OPEN|SIGNOFF)' $log_dir/signoff_$name.out
done

# Run the project's own checks on the final databases
step check_final_tile make check-final-tile
step check_final_top make check-final-top
step check_loop make check-loop
step flat_timing make flat-timing
step four_state_rtl make four-state
step reset_race make reset-race
step four_state_gates make four-state \
    FOUR_STATE_NETLIST="build/correlator/6_final.v build/correlator_tile/6_final.v"
step scan_shift_tile make scan-shift-tile
step scan_shift_top make scan-shift-top
step handoff make handoff

echo "signoff: ${failures[*]:-no step} failed"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
