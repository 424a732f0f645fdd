#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
mkdir -p build/ci
passed=0
failed=0
failures=()

# Record one step's verdict from its exit code
record() {
    local name=$1 code=$2
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: pass  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL  $name (log build/ci/$name.log)"
        tail -20 "build/ci/$name.log"
    fi
}

# Run one step into its own log
step() {
    local name=$1
    shift
    echo "ci: start $name"
    "$@" > "build/ci/$name.log" 2>&1
    echo $? > "build/ci/$name.code"
}

# Check that every tool is on this machine
for tool in signoff yosys openroad verilator python3 make; do
    if ! command -v "$tool" > /dev/null; then
        echo "ci: FAIL  $tool is not installed"
        exit 1
    fi
done

# Judge the RTL and benches of both levels
function_checks() {
    step signoff_lcp_cam signoff run signoff/lcp_cam.toml --only lock,design,bench,coverage,mutants -j "$threads" \
        --out build/signoff/ci_lcp_cam
    step signoff_lcp_top signoff run signoff/lcp_top.toml --only lock,design,bench,coverage,mutants -j "$threads" \
        --out build/signoff/ci_lcp_top
}

# Place the partition, hold it to its floorplan and check the constraints of both levels
flow_checks() {
    step place_lcp_cam make ci-place-cam THREADS="$threads"
    step floorplan_lcp_cam make check-floorplan
    step floorplan_selftest make check-floorplan-selftest
    step early_lcp_cam signoff run signoff/lcp_cam.toml --early build/lcp_cam/place.odb --out build/signoff/ci_early_lcp_cam
    step synth_lcp_top make synth-top
    step early_lcp_top signoff run signoff/lcp_top.toml --early build/lcp_top/synth.v --out build/signoff/ci_early_lcp_top
}

function_checks &
function_job=$!
flow_checks &
flow_job=$!
wait $function_job $flow_job

for name in signoff_lcp_cam signoff_lcp_top place_lcp_cam floorplan_lcp_cam floorplan_selftest early_lcp_cam \
            synth_lcp_top early_lcp_top; do
    if [ -f "build/ci/$name.code" ]; then
        record "$name" "$(cat "build/ci/$name.code")"
    else
        echo "not run" > "build/ci/$name.log"
        record "$name" 1
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
