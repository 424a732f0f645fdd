#!/usr/bin/env bash
# Flat timing sessions, one for each mode and corner

set -uo pipefail
cd "$(dirname "$0")/.."

script=${1:?usage: checks/flat_run.sh SCRIPT NAME}
name=${2:?usage: checks/flat_run.sh SCRIPT NAME}
modes=${MODES:-func shift capture mbist}
corners=${CORNERS:-ss ff}
threads=${THREADS:-3}
sessions=${SESSIONS:-1}
session_threads=$((threads / sessions > 0 ? threads / sessions : 1))
session_seconds=${SESSION_SECONDS:-7200}
export WORK_DIR=${WORK_DIR:-${BUILD_DIR:-build}/checks/flat}
log_dir=$WORK_DIR/logs
mkdir -p "$log_dir"
label=$(echo "$name" | tr '[:upper:]' '[:lower:]')

if ! command -v sta > /dev/null; then
    echo "$label: sta is not installed"
    echo "$name FAIL"
    exit 1
fi

# Run one session into its own log. A flat session holds about 10 GB, so they run one at a time unless told otherwise.
run_session() {
    local mode=$1 corner=$2
    local log=$log_dir/${label}_${mode}_${corner}.log
    MODE=$mode CORNER=$corner THREADS=$session_threads timeout "$session_seconds" sta -no_init -exit "$script" > "$log" 2>&1
    echo "$label: finished $mode $corner (exit $?, log $log)"
}

echo "$label: modes $modes, corners $corners, $sessions sessions of $session_threads threads at a time, logs in $log_dir"
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
            wait -n
        done
        echo "$label: starting $mode $corner"
        run_session "$mode" "$corner" &
    done
done
wait

# Print each session's lines and judge it by its own verdict
failed=0
for mode in $modes; do
    for corner in $corners; do
        log=$log_dir/${label}_${mode}_${corner}.log
        grep -E "^($label: |  |FIGURE )" "$log" | grep -v -E "^$label: .*\([0-9]+ s\)$"
        verdict=$(grep -E "^$name (PASS|FAIL)$" "$log" | tail -1)
        if [ -z "$verdict" ]; then
            echo "$label: $mode $corner ended without a verdict (log $log)"
            tail -5 "$log"
        fi
        if [ "$verdict" != "$name PASS" ]; then
            failed=$((failed + 1))
        fi
    done
done

if [ "$failed" -gt 0 ]; then
    echo "$label: $failed sessions failed"
    echo "$name FAIL"
    exit 1
fi
echo "$name PASS"
