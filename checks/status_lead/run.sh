#!/usr/bin/env bash
# Status lead check

set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
build_dir=${BUILD_DIR:-build}
threads=${THREADS:-2}
module=${MODULE:-$root/rtl/top/lcp_top_mbist.sv}
patch_file=${PATCH:-}
work=${STATUS_LEAD_WORK:-$build_dir/checks/status_lead}
mkdir -p "$work"
work=$(cd "$work" && pwd)

fail() {
    echo "status_lead: $1"
    echo "STATUS_LEAD FAIL"
    exit 1
}

# Take the bound on the status bits from the core-to-TAP max delay, the largest if there are several
crossings=constraints/lcp_top/crossings.sdc
[ -f "$crossings" ] || fail "no $crossings"
bound_ps=$(awk '
    /^[[:space:]]*#/ { next }
    $1 == "set_max_delay" {
        value = ""; from = ""; to = ""
        for (i = 2; i <= NF; i++) {
            if (value == "" && $i ~ /^[0-9]+(\.[0-9]+)?$/) value = $i
            if ($i == "-from") from = $(i + 1) " " $(i + 2)
            if ($i == "-to") to = $(i + 1) " " $(i + 2)
        }
        if (value != "" && (from ~ /get_clocks clk\]/ || from ~ /mbist_status/) \
            && (to ~ /get_clocks tck\]/ || to ~ /status/) && (bound == "" || value + 0 > bound + 0)) bound = value
    }
    END { print bound }' "$crossings")
[ -n "$bound_ps" ] || fail "no set_max_delay from clk to tck in $crossings"

# Take the tck period from the clock definitions, and the shortest core period of the modes with this crossing
clocks=constraints/lcp_top/clocks.sdc
tck_ps=$(awk '$1 == "create_clock" && / -name tck / { for (i = 2; i < NF; i++) if ($i == "-period") print $(i + 1) }' \
    "$clocks")
[[ "$tck_ps" =~ ^[0-9]+$ ]] || fail "no tck period in $clocks"
clk_period=$(awk '$1 == "create_clock" && / -name clk / { for (i = 2; i < NF; i++) if ($i == "-period") print $(i + 1) }' \
    "$clocks")
if [ "$clk_period" = '$core_period' ]; then
    clk_ps=$(grep -h -E '^set core_period [0-9]+' constraints/lcp_top/func.sdc constraints/lcp_top/mbist.sdc \
        | awk '{ print $3 }' | sort -n | head -1)
else
    clk_ps=$clk_period
fi
[[ "$clk_ps" =~ ^[0-9]+$ ]] || fail "no core period for clk in the func and mbist constraints"
echo "status_lead: $crossings bounds the status crossing at $bound_ps ps, tck period $tck_ps ps, clk period $clk_ps ps"

# Use the module as it stands, or a copy with the patch applied
for tool in verilator make patch; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$module" ] || fail "no $module"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    patch --silent --force -o "$work/lcp_top_mbist.sv" "$module" "$patch_file" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "the patch $patch_file does not apply to $module"; }
    echo "status_lead: checking a copy of $module with $patch_file applied"
    module=$work/lcp_top_mbist.sv
fi

# Build the unit testbench afresh, since a copy laid by git can be older than the binary
sources=("$root/rtl/common/lcp_sync.sv" "$module" "$root/checks/status_lead/status_lead_tb.sv")
binary=$work/obj_dir/status_lead_tb
rm -rf "$work/obj_dir"
echo "status_lead: building the testbench in $work"
(
    cd "$work" &&
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module status_lead_tb \
        -o status_lead_tb "${sources[@]}"
) > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the testbench did not build (log $work/build.log)"; }

echo "status_lead: running"
timeout 120 "$binary" +bound_ps="$bound_ps" +tck_ps="$tck_ps" +clk_ps="$clk_ps" 2>&1 | tee "$work/run.log"
verdicts=$(grep -c -E '^STATUS_LEAD (PASS|FAIL)$' "$work/run.log")
[ "$verdicts" -eq 1 ] || fail "the run ended without a verdict (log $work/run.log)"
grep -q '^STATUS_LEAD PASS$' "$work/run.log"
