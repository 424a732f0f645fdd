#!/bin/bash
# Sign-off of both levels, then the project's own checks

set -u
THREADS=${THREADS:-8}
BUILD_DIR=${BUILD_DIR:-build}
summary=$BUILD_DIR/signoff_summary.txt
mkdir -p "$BUILD_DIR"
: > "$summary"
failures=0

# Run one step, keep going on a failure, and record the outcome
step() {
    local name=$1
    shift
    echo "signoff: running $name"
    if "$@"; then
        echo "PASS  $name" | tee -a "$summary"
    else
        echo "FAIL  $name" | tee -a "$summary"
        failures=$((failures + 1))
    fi
}

# Build every view from the committed sources
step "build" make THREADS=$THREADS gds-cam abstract-cam gds-top handoff signoff/lcp_top.bumps.toml

# Judge each level with the sign-off command, which exits 0 on PASS and on OPEN
for level in lcp_cam lcp_top; do
    step "signoff $level" bash -c "signoff run signoff/$level.toml | tee $BUILD_DIR/signoff_$level.log; \
        grep -q '^SIGNOFF PASS' $BUILD_DIR/signoff_$level.log"
done

# Run the project's own checks
for target in $OWN_CHECKS; do
    step "$target" make THREADS=$THREADS "$target"
done

echo "signoff: summary"
cat "$summary"
if [ $failures -ne 0 ]; then
    echo "signoff: $failures steps failed"
    exit 1
fi
echo "signoff: every step passed"
