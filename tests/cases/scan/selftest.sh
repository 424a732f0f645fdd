#!/usr/bin/env bash
# Scan check self-tests

# Usage: tests/cases/scan/selftest.sh chains|shift. LEVEL (lcp_cam by default), DATABASE, CHAINS, NETLIST,
# DEFINITIONS and PARTITION_NETLIST override the level's build files, and THREADS sets the build jobs. The runs on
# corrupted definitions reuse the shift check's build in SHIFT_WORK, and SELFTEST_WORK holds the corrupted copies and
# their logs.
set -uo pipefail
cd "$(dirname "$0")/../../.."
part=${1:-}
level=${LEVEL:-lcp_cam}
chains=${CHAINS:-build/$level/scan_chains.txt}
out=${SELFTEST_WORK:-build/check_scan/selftest_$level}
mkdir -p "$out"
status=0

# Judge one run on a bad input: it must fail, and each given text must appear in its log
expect_failure() {
    local name=$1 code=$2 log=$3
    shift 3
    if [ "$code" -eq 0 ]; then
        echo "scan selftest: FAIL, $name passed (log $log)"
        status=1
        return
    fi
    for text in "$@"; do
        if ! grep -qF -- "$text" "$log"; then
            echo "scan selftest: FAIL, $name failed without '$text' (log $log)"
            status=1
            return
        fi
    done
    echo "scan selftest: pass, $name was refused"
}

case $part in
chains)
    database=${DATABASE:-build/$level/scan.odb}

    # Break one SI connection and remove one lockup latch in a copy of the database
    echo "scan selftest: breaking a copy of $database"
    DATABASE=$database BAD_DATABASE=$out/broken.odb \
        openroad -threads 1 -no_init -exit tests/cases/scan/break_chain.tcl > "$out/break_chain.log" 2>&1 \
        || { cat "$out/break_chain.log"; echo "scan selftest: FAIL"; exit 1; }
    grep "^break chain:" "$out/break_chain.log"
    cut=$(sed -n 's/^break chain: cut SI of //p' "$out/break_chain.log")
    latch=$(sed -n 's/^break chain: removed latch //p' "$out/break_chain.log")
    LEVEL=$level DATABASE=$out/broken.odb CHAINS=$chains openroad -threads 1 -no_init -exit checks/scan_chains.tcl \
        > "$out/broken.log" 2>&1
    expect_failure "the broken database" $? "$out/broken.log" "SCAN CHAINS FAIL" \
        "($cut): SI is driven by pin $cut QN" "($latch): no such instance" "a lockup latch"

    # Swap two elements and drop the last element of a chain in a copy of the chain file
    python3 tests/cases/scan/corrupt_chains.py "$chains" "$out/corrupt_chains.txt" | tee "$out/corrupt_chains.log"
    dropped=$(sed -n 's/^corrupt chains: dropped \([^ ]*\), .*/\1/p' "$out/corrupt_chains.log")
    LEVEL=$level DATABASE=$database CHAINS=$out/corrupt_chains.txt \
        openroad -threads 1 -no_init -exit checks/scan_chains.tcl > "$out/corrupt.log" 2>&1
    expect_failure "the corrupted chain file" $? "$out/corrupt.log" "SCAN CHAINS FAIL" \
        "chain 0 position 10" "scan_out[1] is driven by pin $dropped"
    ;;
shift)
    netlist=${NETLIST:-build/$level/final.v}
    definitions=${DEFINITIONS:-build/$level/scan_definitions.txt}
    work=${SHIFT_WORK:-build/check_scan/shift_$level}
    arguments=(--level "$level" --threads "${THREADS:-2}")
    if [ "$level" = lcp_top ]; then
        arguments+=(--partition-netlist "${PARTITION_NETLIST:-build/lcp_cam/final.v}")
    fi

    # Swap two flops in a copy of the definitions
    python3 tests/cases/scan/corrupt_definitions.py swap "$definitions" "$out/swapped.txt" \
        | tee "$out/swapped_definitions.log" || { echo "scan selftest: FAIL"; exit 1; }
    python3 checks/scan_shift/run.py "${arguments[@]}" --netlist "$netlist" --definitions "$out/swapped.txt" \
        --work "$work" > "$out/shift_swapped.log" 2>&1
    expect_failure "the swapped definitions" $? "$out/shift_swapped.log" "SCAN SHIFT FAIL" "2 misplaced" \
        "the code of flop 101 of chain 0"

    # Count one inversion too many on a chain in a copy of the definitions
    python3 tests/cases/scan/corrupt_definitions.py invert "$definitions" "$out/inverted.txt" \
        | tee "$out/inverted_definitions.log" || { echo "scan selftest: FAIL"; exit 1; }
    python3 checks/scan_shift/run.py "${arguments[@]}" --netlist "$netlist" --definitions "$out/inverted.txt" \
        --work "$work" > "$out/shift_inverted.log" 2>&1
    expect_failure "the wrong inversion count" $? "$out/shift_inverted.log" "SCAN SHIFT FAIL" "scan shift: 1 of" \
        "0 misplaced"

    # Tie one SI low in a copy of the netlist
    python3 tests/cases/scan/cut_scan_path.py "$netlist" "$out/cut.v" || { echo "scan selftest: FAIL"; exit 1; }
    python3 checks/scan_shift/run.py "${arguments[@]}" --netlist "$out/cut.v" --definitions "$definitions" \
        --work "$out/shift_cut" > "$out/shift_cut.log" 2>&1
    expect_failure "the cut netlist" $? "$out/shift_cut.log" "SCAN SHIFT FAIL" "scan shift: 1 of"
    ;;
*)
    echo "usage: $0 chains|shift"
    exit 1
    ;;
esac

if [ "$status" -ne 0 ]; then
    echo "scan selftest: FAIL"
    exit 1
fi
echo "scan selftest: PASS"
