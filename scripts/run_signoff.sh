#!/usr/bin/env bash
# Full build and sign-off of every level

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
log_dir=build/signoff_logs
jobs=${SIGNOFF_JOBS:-8}
tile_jobs=${SIGNOFF_TILE_JOBS:-4}
passed=0
failed=0
failures=()

# Count a finished step, with its log's last lines when it failed
record() {
    local name=$1 started=$2 status=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $(( $(date +%s) - started )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $(( $(date +%s) - started )) s, last lines of $log_dir/$name.log:"
        tail -n 30 $log_dir/$name.log
    fi
}

# Run one step, keep its log and count the result
step() {
    local name=$1
    shift
    local started=$(date +%s)
    echo "signoff: $name started"
    "$@" > $log_dir/$name.log 2>&1
    record $name $started $?
}

# Accept only a whole run's SIGNOFF PASS
# $1 level, $2 parallel jobs
whole_run() {
    signoff run signoff/$1.toml -j $2 | tee $log_dir/signoff_$1.out
    local status=$?
    [ $status -eq 0 ] && tail -n 1 $log_dir/signoff_$1.out | grep -q '^SIGNOFF PASS'
}

# Build the tile to GDS and write its views
# The top never builds the tile's abstract, so the tile comes first.
step build_tile make tile abstract
if [ $failed -gt 0 ]; then
    echo "signoff: the tile's build failed, nothing is signed off"
    exit 1
fi

# Sign the tile off beside the top's build, which reads only its views
# The tile's run takes fewer jobs while the top routes on eight threads.
echo "signoff: signoff_correlator_tile started"
tile_started=$(date +%s)
( whole_run correlator_tile $tile_jobs > $log_dir/signoff_correlator_tile.log 2>&1
  echo $? > $log_dir/signoff_correlator_tile.status ) &
tile_signoff=$!
step build_top make top
wait $tile_signoff
record signoff_correlator_tile $tile_started "$(cat $log_dir/signoff_correlator_tile.status 2>/dev/null || echo 1)"
if [[ " ${failures[*]} " == *" build_top "* ]]; then
    echo "signoff: the top's build failed, the top is not signed off"
    echo "signoff: $passed passed, $failed failed"
    exit 1
fi

# Sign the top off
step signoff_correlator whole_run correlator $jobs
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
