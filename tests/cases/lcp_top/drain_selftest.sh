#!/usr/bin/env bash
# Drain run self-test

# Usage: tests/cases/lcp_top/drain_selftest.sh. OUT (build/bench_selftest/drain) and JOBS (2) set the output folder
# and the build threads.
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=${OUT:-build/bench_selftest/drain}
case $out in
/*) ;;
*) out=$root/$out ;;
esac
jobs=${JOBS:-2}
status=0
mkdir -p "$out"
if [ -z "${FLOW_HOME:-}" ]; then
    echo "drain selftest: FAIL, FLOW_HOME is not set"
    exit 1
fi

# Build the top bench on one RTL tree and play the drain run
run_bench() {
    local name=$1 rtl=$2
    echo "drain selftest: building $name"
    mkdir -p "$out/$name"
    if ! (cd "$out/$name" && verilator --binary --timing -j "$jobs" -Wno-fatal --top-module lcp_top_tb -o lcp_top_tb \
            "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
            "$rtl"/common/*.sv "$rtl"/cam/*.sv "$rtl"/top/*.sv \
            "$root/tb/models/fakeram_256x64.sv" "$root/tb/lcp_top_tb.sv") > "$out/$name/build.log" 2>&1; then
        echo "drain selftest: FAIL, $name did not build (log $out/$name/build.log)"
        status=1
        return 1
    fi
    "$out/$name/obj_dir/lcp_top_tb" +test=drain > "$out/$name/drain.log" 2>&1
    grep -E "ERROR|BENCH" "$out/$name/drain.log" | head -8
}

# Patch a copy of the RTL, play the run, and require BENCH FAIL with each given text in its log
expect_failure() {
    local name=$1
    shift
    local log=$out/$name/drain.log
    rm -rf "$out/$name/rtl"
    mkdir -p "$out/$name"
    cp -r "$root/rtl" "$out/$name/rtl"
    if ! patch -s -p1 -d "$out/$name" < "tests/cases/lcp_top/$name.patch"; then
        echo "drain selftest: FAIL, $name.patch does not apply to the RTL"
        status=1
        return
    fi
    run_bench "$name" "$out/$name/rtl" || return
    if ! grep -q "^BENCH FAIL" "$log"; then
        echo "drain selftest: FAIL, the run passed on $name (log $log)"
        status=1
        return
    fi
    for text in "$@"; do
        if ! grep -qF -- "$text" "$log"; then
            echo "drain selftest: FAIL, $name failed without '$text' (log $log)"
            status=1
            return
        fi
    done
    echo "drain selftest: pass, $name was caught"
}

# Points and markers kept in the FIFO through the test
expect_failure drain_no_discard "read hop 1 address 04: 12, expected 02" "left between the run bit and the next segment"

# One credit lost at every discard
expect_failure drain_lost_credit "expected running with the point bus empty"

# A head word that waits for an entry holds the drain
expect_failure drain_head_blocks "memory test not done"

# The RTL as it is
run_bench working "$root/rtl"
if grep -q "^BENCH PASS" "$out/working/drain.log" 2>/dev/null; then
    echo "drain selftest: pass, the RTL as it is passes"
else
    echo "drain selftest: FAIL, the run does not pass on the RTL as it is (log $out/working/drain.log)"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "drain selftest: PASS"
else
    echo "drain selftest: FAIL"
fi
exit $status
