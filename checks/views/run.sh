#!/usr/bin/env bash
# Timing views against a port driver

set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
work=${VIEWS_WORK:-$build/checks/views}
levels=${LEVELS:-lcp_cam lcp_top}
corners=${CORNERS:-ss ff tt}
threads=${THREADS:-2}
failed=0

# Write each view again from the final database, then hold the hand-off views to the ones without a driver
for level in $levels; do
    mkdir -p "$work/$level"
    for corner in $corners; do
        log=$work/$level/write_$corner.log
        echo "views: writing $level at $corner, log $log"
        if ! FLOW_CORNERS=$corner VIEWS_OUT=$work/$level FLOW_LEVEL=$level FLOW_OUT=$build/$level \
            FLOW_SDC=constraints/$level/views.sdc FLOW_THREADS=$threads FLOW_DIR=flow FLOW_PARTITION_VIEWS=$build/lcp_cam \
            openroad -threads "$threads" -no_init -exit checks/views/write.tcl > "$log" 2>&1; then
            tail -5 "$log"
            echo "views: writing $level at $corner failed"
            failed=1
        fi
    done
    python3 checks/views/compare.py --level "$level" --corners "$corners" --handoff "$handoff/$level" \
        --written "$work/$level" || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "VIEWS FAIL"
    exit 1
fi
echo "VIEWS PASS"
