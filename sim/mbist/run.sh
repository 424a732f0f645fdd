#!/bin/bash
# Memory test simulation of the top netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$root/sim/mbist

# Netlists and settings, overridden from the environment
CAM_NETLIST=${CAM_NETLIST:-$root/build/lcp_cam/final.v}
TOP_NETLIST=${TOP_NETLIST:-$root/build/lcp_top/final.v}
FAULTS=${FAULTS:-$bench/faults.txt}
SIM_DIR=${SIM_DIR:-$root/build/sim/mbist}
THREADS=${THREADS:-3}
CLEAN_RUN=${CLEAN_RUN:-1}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
BUILD_TIMEOUT=${BUILD_TIMEOUT:-3600}
WRONG_CLAIM=$root/tests/cases/sim/mbist_wrong_claim.txt
WRONG_CYCLES=$root/tests/cases/sim/mbist_wrong_cycles.txt

fail() {
    echo "mbist: $*"
    echo "MBIST SIM FAIL"
    exit 1
}

# Run the built bench once: 0 when every check held, 1 when a check failed, 2 when the run is broken
run_bench() {
    local name=$1 faults=$2 claim=$3
    local log=$SIM_DIR/$name.log
    local plusargs="+expect=$claim +verilator+rand+reset+2"
    [ -z "$faults" ] || plusargs="$plusargs +faults=$faults"

    echo "mbist: $name run, faults ${faults:-none}, expectation $claim"
    (cd "$SIM_DIR" && timeout "$SIM_TIMEOUT" obj/Vmbist_tb $plusargs) > "$log" 2>&1
    local status=$?
    grep "^\[\|^mbist:\|^FIGURE\|ERROR" "$log" | grep -v "^mbist: expect "

    # Every SRAM model must have found its own partition and bank
    local identified
    identified=$(grep -o "^sram: u_cam[0-7] bank [0-7]," "$log" | sort -u | wc -l)
    if [ "$identified" -ne 64 ]; then
        echo "mbist: $name: $identified of 64 SRAM models found their partition and bank"
        return 2
    fi
    if [ $status -ne 0 ] || ! grep -q "^mbist: done" "$log"; then
        echo "mbist: $name: simulation did not finish (exit $status), log in $log"
        return 2
    fi
    grep -q "^FIGURE mbist_cycles" "$log" || { echo "mbist: $name: no cycle count"; return 2; }
    grep -q "^mbist: no errors" "$log" || return 1
    return 0
}

for tool in verilator python3 timeout make; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$CAM_NETLIST" "$TOP_NETLIST" "$FAULTS" "$WRONG_CLAIM" "$WRONG_CYCLES"; do
    [ -s "$file" ] || fail "missing $file"
done
CAM_NETLIST=$(realpath "$CAM_NETLIST")
TOP_NETLIST=$(realpath "$TOP_NETLIST")
SIM_DIR=$(realpath -m "$SIM_DIR")
echo "mbist: partition netlist $CAM_NETLIST"
echo "mbist: top netlist $TOP_NETLIST"
mkdir -p "$SIM_DIR"
faults=$(realpath "$FAULTS")

# Build with the kit's combinational models and flops that update after every clock edge
echo "mbist: writing cell models"
python3 "$root/sim/cells.py" --sequential "$root/sim/sequential_cells.v" --out "$SIM_DIR/cells.v" \
    "$CAM_NETLIST" "$TOP_NETLIST" || fail "no cell models"

# Build afresh when any input changed, and reuse the bench otherwise. Verilator's hierarchical build does not
# rerun cleanly in an existing folder, so the folder is removed first.
build_command=(verilator --hierarchical --binary --timing --threads 1 -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style
    --x-assign unique --x-initial unique --top-module mbist_tb -Mdir obj "$bench/mbist.vlt" cells.v
    "$CAM_NETLIST" "$TOP_NETLIST" "$bench/fakeram_256x64.sv" "$bench/mbist_tb.sv")
stamp=$( (echo "${build_command[*]}"; cd "$SIM_DIR" && sha256sum cells.v "$CAM_NETLIST" "$TOP_NETLIST" \
    "$bench/mbist.vlt" "$bench/fakeram_256x64.sv" "$bench/mbist_tb.sv") | sha256sum)
if [ -x "$SIM_DIR/obj/Vmbist_tb" ] && [ "$(cat "$SIM_DIR/build.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "mbist: inputs unchanged, reusing $SIM_DIR/obj/Vmbist_tb"
else
    echo "mbist: building with Verilator, log in $SIM_DIR/build.log"
    rm -rf "$SIM_DIR/obj" "$SIM_DIR/build.stamp"
    start=$(date +%s)
    if ! (cd "$SIM_DIR" && timeout "$BUILD_TIMEOUT" "${build_command[@]}") > "$SIM_DIR/build.log" 2>&1; then
        grep "%Error" "$SIM_DIR/build.log" | sort -u | head -20
        fail "build failed"
    fi
    echo "$stamp" > "$SIM_DIR/build.stamp"
    echo "mbist: built in $(( $(date +%s) - start )) s"
fi

# Self-test: the planted faults with a wrong claim of a fail flag, and with a wrong cycle count, must each fail
if [ "${1:-}" = selftest ]; then
    refused=0
    for claim in "$WRONG_CLAIM" "$WRONG_CYCLES"; do
        name=selftest_$(basename "$claim" .txt)
        run_bench "$name" "$faults" "$claim"
        status=$?
        if [ $status -eq 1 ]; then
            echo "mbist selftest: $(basename "$claim") was refused"
            refused=$((refused + 1))
        else
            echo "mbist selftest: $(basename "$claim") gave status $status instead of a failed check"
        fi
    done
    if [ $refused -eq 2 ]; then
        echo "mbist selftest: PASS, both wrong claims were refused"
        exit 0
    fi
    echo "mbist selftest: FAIL"
    exit 1
fi

result=0
start=$(date +%s)
run_bench faults "$faults" "$faults" || result=1
echo "mbist: faults run took $(( $(date +%s) - start )) s"

# Repeat without faults, which must pass in every SRAM
if [ "$CLEAN_RUN" = 1 ]; then
    grep "^cycles" "$faults" > "$SIM_DIR/no_faults.txt"
    run_bench clean "" "$SIM_DIR/no_faults.txt" || result=1
fi

if [ $result -eq 0 ]; then
    echo "MBIST SIM PASS"
    exit 0
fi
echo "MBIST SIM FAIL"
exit 1
