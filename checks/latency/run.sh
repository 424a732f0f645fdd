#!/usr/bin/env bash
# Latency check

set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
build_dir=${BUILD_DIR:-build}
threads=${THREADS:-2}
points=${POINTS:-checks/latency/points.txt}
work=$build_dir/checks/latency
mkdir -p "$work"

fail() {
    echo "latency: $1"
    echo "LATENCY FAIL"
    exit 1
}

# Build the testbench around the whole RTL, unless it is newer than every source
for tool in verilator make; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "no cell models at $cell_models"
sources=("$cell_models" "$root"/rtl/common/*.sv "$root"/rtl/cam/*.sv "$root"/rtl/top/*.sv \
    "$root/tb/models/fakeram_256x64.sv" "$root/checks/latency/latency_tb.sv")
binary=$work/obj_dir/latency_tb
stale=1
if [ -x "$binary" ]; then
    stale=0
    for source in "${sources[@]}"; do
        [ "$source" -nt "$binary" ] && stale=1
    done
fi
[ "$stale" -eq 0 ] || echo "latency: building the testbench in $work"
[ "$stale" -eq 0 ] || (
    cd "$work" &&
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb -o latency_tb \
        "${sources[@]}"
) > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the testbench did not build (log $work/build.log)"; }

# Run it from the root, where the point list is found
echo "latency: running with $points"
timeout 600 "$binary" +points="$points" 2>&1 | tee "$work/run.log"
verdicts=$(grep -c -E '^LATENCY (PASS|FAIL)$' "$work/run.log")
[ "$verdicts" -eq 1 ] || fail "the run ended without a verdict (log $work/run.log)"
grep -q '^LATENCY PASS$' "$work/run.log"
