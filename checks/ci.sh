#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
cores=${THREADS:-15}
mkdir -p build/ci
rm -f build/ci/*.code build/ci/*.seconds
passed=0
failed=0
failures=()
steps=(signoff_lcp_cam signoff_lcp_top mutants_lcp_top place_lcp_cam floorplan_lcp_cam floorplan_selftest \
       early_lcp_cam synth_lcp_top early_lcp_top)

# Give each lane its share of the cores, at least one
share() {
    local part=$1
    local count=$(( cores * part / 15 ))
    [ "$count" -lt 1 ] && count=1
    echo "$count"
}

# Shares of a 15-core machine. The partition's placement sets the run time, and it is mostly serial, so three
# threads serve it about as well as eight. The top's mutants are the next longest and take most of the rest.
flow_threads=$(share 3)
mutant_jobs=$(share 7)
partition_jobs=$(share 2)
top_jobs=$(share 2)
synthesis_jobs=$(share 1)

# Record one step's verdict from its exit code
record() {
    local name=$1 code=$2
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: pass  $name ($(cat "build/ci/$name.seconds") s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL  $name (log build/ci/$name.log)"
        tail -20 "build/ci/$name.log"
    fi
}

# Run one step into its own log, and keep its exit code and run time
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: start $name"
    "$@" > "build/ci/$name.log" 2>&1
    echo $? > "build/ci/$name.code"
    echo $((SECONDS - start)) > "build/ci/$name.seconds"
    echo "ci: end   $name after $((SECONDS - start)) s"
}

# Check that every tool is on this machine
for tool in signoff yosys openroad verilator python3 make; do
    if ! command -v "$tool" > /dev/null; then
        echo "ci: FAIL  $tool is not installed"
        exit 1
    fi
done
echo "ci: $cores cores: top mutants -j $mutant_jobs, partition flow $flow_threads threads," \
     "partition function -j $partition_jobs, top function -j $top_jobs, top synthesis and early run -j $synthesis_jobs"

# Judge the top's RTL against its mutants
top_mutants() {
    step mutants_lcp_top signoff run signoff/lcp_top.toml --only lock,mutants -j "$mutant_jobs" \
        --out build/signoff/ci_mutants_lcp_top
}

# Place the partition, then hold it to its floorplan and constraints
partition_flow() {
    step place_lcp_cam make ci-place-cam THREADS="$flow_threads"
    step early_lcp_cam signoff run signoff/lcp_cam.toml --early build/lcp_cam/place.odb -j "$flow_threads" \
        --out build/signoff/ci_early_lcp_cam &

    # Run the two floorplan targets one after the other, since both rehash the placement's inputs
    step floorplan_lcp_cam make check-floorplan
    step floorplan_selftest make check-floorplan-selftest
    wait
}

# Judge the partition's RTL and bench
partition_function() {
    step signoff_lcp_cam signoff run signoff/lcp_cam.toml --only lock,design,bench,coverage,mutants \
        -j "$partition_jobs" --out build/signoff/ci_lcp_cam
}

# Judge the top's RTL and bench
top_function() {
    step signoff_lcp_top signoff run signoff/lcp_top.toml --only lock,design,bench,coverage -j "$top_jobs" \
        --out build/signoff/ci_lcp_top
}

# Synthesize the top and check its constraints
top_synthesis() {
    step synth_lcp_top make synth-top
    step early_lcp_top signoff run signoff/lcp_top.toml --early build/lcp_top/synth.v -j "$synthesis_jobs" \
        --out build/signoff/ci_early_lcp_top
}

top_mutants &
partition_flow &
partition_function &
top_function &
top_synthesis &
wait

for name in "${steps[@]}"; do
    if [ -f "build/ci/$name.code" ]; then
        record "$name" "$(cat "build/ci/$name.code")"
    else
        echo "not run" > "build/ci/$name.log"
        echo 0 > "build/ci/$name.seconds"
        record "$name" 1
    fi
done

echo "$passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
