#!/bin/bash
# Four-state reset simulation of the netlists

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Netlists and settings, overridden from the environment
CAM_NETLIST=${CAM_NETLIST:-$root/build/lcp_cam/final.v}
TOP_NETLIST=${TOP_NETLIST:-$root/build/lcp_top/final.v}
SRAM_MODEL=${SRAM_MODEL:-$root/tb/models/fakeram_256x64.sv}
SIM_DIR=${SIM_DIR:-$root/build/sim/reset_x}
LEVELS=${LEVELS:-lcp_cam lcp_top}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
bench=$root/sim/reset_x

# Control outputs, by level, with the clock that they are sampled on. Data buses (pt_data, dep_data, dep_tdata,
# ring_out_data), scan_out and the result segment tdr_tdo carry values that their valid, shift or scan_en qualifies,
# so they may stay unknown after reset and are not listed.
cam_control="pt_credit:clk dep_valid:clk dep_last:clk mbist_done:clk mbist_fail:clk ring_out_valid:ring_clk
    ring_out_sop:ring_clk"
top_control="pt_tready:clk dep_tvalid:clk dep_tlast:clk ring_out_valid:ring_clk ring_out_sop:ring_clk tdo:tck"

# Inside the top, check every partition's ports in both directions
for camera in 0 1 2 3 4 5 6 7; do
    for entry in $cam_control pt_valid:clk dep_credit:clk mbist_run:clk tdr_select:tck tdr_capture:tck tdr_shift:tck; do
        top_control="$top_control u_cam$camera.$entry"
    done
done

fail() {
    echo "reset_x: $*"
    echo "RESET X FAIL"
    exit 1
}

# Run one level: 0 when every control output is known, 1 when some is unknown, 2 when the run is broken
run_level() {
    local level=$1 cam_netlist=$2 top_netlist=$3 out=$4
    local netlists sources control log

    mkdir -p "$out"
    if [ "$level" = lcp_cam ]; then
        netlists=$cam_netlist
        sources=""
        control=$cam_control
    else
        netlists="$cam_netlist $top_netlist"
        sources=$bench/reset_x_partition_probes.sv
        control=$top_control
    fi
    for file in $netlists "$SRAM_MODEL"; do
        [ -s "$file" ] || { echo "reset_x: $level: missing $file"; return 2; }
    done

    # Delay flop outputs by one time step, so that no flop behind a clock buffer or gate sees a new value early
    echo "reset_x: $level: writing cell models"
    python3 "$root/sim/cells.py" --output-delay 0.01 --out "$out/cells.v" $netlists || return 2

    echo "reset_x: $level: compiling with Icarus"
    log=$out/compile.log
    if ! iverilog -g2012 -o "$out/sim.vvp" -s "reset_x_${level#lcp_}_tb" "$out/cells.v" $netlists "$SRAM_MODEL" \
            "$bench/reset_x_probe.sv" $sources "$bench/reset_x_${level#lcp_}_tb.sv" > "$log" 2>&1; then
        grep -v "sorry: ifnone\|Timing checks are not supported" "$log" | head -20
        echo "reset_x: $level: compile failed, log in $log"
        return 2
    fi

    echo "reset_x: $level: simulating"
    log=$out/sim.log
    timeout "$SIM_TIMEOUT" vvp -n "$out/sim.vvp" > "$log" 2>&1
    local status=$?
    grep "reset_x:\|unknown control" "$log"
    if [ $status -ne 0 ] || ! grep -q "^reset_x: $level done" "$log"; then
        echo "reset_x: $level: simulation did not finish (exit $status), log in $log"
        return 2
    fi

    # Every listed output must report, and report known
    local unknown=0 broken=0 line name
    for entry in $control; do
        name=${entry%%:*}
        line=$(grep -F "control $name ${entry#*:} " "$log")
        if [ -z "$line" ]; then
            echo "reset_x: $level: no report for $name"
            broken=1
        elif [[ $line == *" never sampled" ]]; then
            echo "reset_x: $level: $name was never sampled"
            broken=1
        elif [[ $line != *" known in "* ]]; then
            echo "reset_x: $level: ${line#control }"
            unknown=$((unknown + 1))
        fi
    done
    [ $broken -eq 0 ] || return 2
    echo "reset_x: $level: $(echo $control | wc -w) control outputs, $unknown unknown"
    [ $unknown -eq 0 ] || return 1
    return 0
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
CAM_NETLIST=$(realpath -m "$CAM_NETLIST")
TOP_NETLIST=$(realpath -m "$TOP_NETLIST")
SIM_DIR=$(realpath -m "$SIM_DIR")
echo "reset_x: partition netlist $CAM_NETLIST"
echo "reset_x: top netlist $TOP_NETLIST"
echo "reset_x: partition control outputs: $(echo $cam_control)"
echo "reset_x: top control outputs: $(echo $top_control | tr ' ' '\n' | grep -v '^u_cam' | tr '\n' ' ')and the listed" \
    "partition outputs with pt_valid, dep_credit, mbist_run, tdr_select, tdr_capture and tdr_shift of u_cam0 to u_cam7"

# Self-test: a partition netlist whose core synchronizer is cut from rst_n must fail
if [ "${1:-}" = selftest ]; then
    mkdir -p "$SIM_DIR/selftest"
    cut=$SIM_DIR/selftest/lcp_cam_cut_reset.v
    python3 "$root/tests/cases/sim/cut_reset.py" "$CAM_NETLIST" "$cut" || fail "could not cut the reset"
    run_level lcp_cam "$cut" "" "$SIM_DIR/selftest/lcp_cam"
    status=$?
    if [ $status -eq 1 ]; then
        echo "reset_x selftest: PASS, the cut reset left control outputs unknown and the check failed"
        exit 0
    fi
    echo "reset_x selftest: FAIL, the cut reset gave status $status instead of unknown outputs"
    exit 1
fi

result=0
for level in $LEVELS; do
    run_level "$level" "$CAM_NETLIST" "$TOP_NETLIST" "$SIM_DIR/$level"
    status=$?
    [ $status -eq 0 ] || result=1
    [ $status -ne 2 ] || echo "reset_x: $level could not run"
done

if [ $result -eq 0 ]; then
    echo "RESET X PASS"
    exit 0
fi
echo "RESET X FAIL"
exit 1
