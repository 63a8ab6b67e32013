#!/bin/bash
# Flat timing of mvr_top with its partitions

set -o pipefail
top_netlist=build/mvr_top/final.v
link_netlist=build/mvr_link/final.v
top_spef=build/mvr_top/final_CORNER.spef
link_spef=build/mvr_link/final_CORNER.spef
out=build/flat_timing
jobs=3
estimate=0
spef_given=0
selftest=0
modes="func shift"
corners="slow fast"
STA=${STA:-sta}
flat_tag=FLAT
flat_options="--top-netlist --link-netlist --top-spef --link-spef --modes --corners --out --jobs"

usage() {
    echo "usage: $0 [--top-netlist V] [--link-netlist V] [--top-spef SPEF] [--link-spef SPEF]"
    echo "       [--modes 'func shift'] [--corners 'slow fast'] [--out DIR] [--jobs N] [--estimate] [--selftest]"
    echo "CORNER in a SPEF name stands for the session's corner."
}

source "$(dirname "$0")/flat_options.sh"
parse_flat_options "$@"
require_flat_tools "$STA"
mkdir -p "$out" || exit 1

# Run one session, and fail it unless its last line gives its verdict
session() {
    local mode=$1 corner=$2 name=$3 extra=$4
    local log=$out/$name.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ESTIMATE=$estimate \
        FLAT_TOP_NETLIST=$top_netlist FLAT_LINK_NETLIST=$link_netlist \
        FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_LINK_SPEF=${link_spef//CORNER/$corner} \
        FLAT_REPORT=$out/$name.rpt FLAT_EXTRA_SDC=$extra \
        "$STA" -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1
    local status=$?
    grep -E "^FLAT " "$log"
    local last
    last=$(grep -E "^FLAT $mode $corner (PASS|FAIL)" "$log" | tail -1)
    if [ -z "$last" ]; then
        echo "FLAT $mode $corner FAIL: the session stopped without a verdict (exit $status), see $log"
        return 1
    fi
    case "$last" in
        *" PASS"*) [ $status -eq 0 ] ;;
        *) return 1 ;;
    esac
}

if [ $estimate -eq 1 ] && [ $spef_given -eq 0 ]; then
    top_spef=
    link_spef=
    echo "FLAT estimate: no parasitics and ideal clocks, so every figure below is an estimate"
elif [ $estimate -eq 1 ]; then
    echo "FLAT estimate: parasitics from $top_spef and $link_spef with ideal clocks, so every figure below is an estimate"
fi

if [ $selftest -eq 1 ]; then
    # Add more uncertainty than the core period, so that every core_clk path must fail setup and hold
    bad_sdc=$out/selftest_uncertainty.sdc
    {
        echo "# Selftest: impossible uncertainty on core_clk"
        echo "set_clock_uncertainty -setup 12.0 [get_clocks core_clk]"
        echo "set_clock_uncertainty -hold 12.0 [get_clocks core_clk]"
    } > "$bad_sdc"
    missed=0
    echo "FLAT selftest: core_clk with 12 ns of uncertainty"
    if session func slow selftest_uncertainty "$bad_sdc" > "$out/selftest_uncertainty.out"; then
        echo "FLAT selftest: the check passed an impossible uncertainty"
        missed=1
    elif ! grep -qE "setup core_clk worst -[0-9.]+ ns, [1-9][0-9]* violating" "$out/selftest_uncertainty.out" \
        || ! grep -qE "hold core_clk worst -[0-9.]+ ns, [1-9][0-9]* violating" "$out/selftest_uncertainty.out"; then
        echo "FLAT selftest: the check failed, but not on core_clk setup and hold"
        missed=1
    fi
    grep -E "core_clk|FAIL" "$out/selftest_uncertainty.out"
    echo "FLAT selftest: a missing netlist"
    saved=$link_netlist
    link_netlist=$out/no_such_netlist.v
    if session func slow selftest_missing "" > "$out/selftest_missing.out"; then
        echo "FLAT selftest: the check passed without the partition netlist"
        missed=1
    fi
    link_netlist=$saved
    grep -E "FAIL" "$out/selftest_missing.out"
    if [ $missed -ne 0 ]; then
        echo "FLAT FAIL: the selftest missed a bad input"
        exit 1
    fi
    echo "FLAT PASS: the selftest fails an impossible uncertainty and a missing netlist"
    exit 0
fi

echo "FLAT netlists $top_netlist and $link_netlist, modes $modes, corners $corners, $jobs sessions at a time"

# Run every mode and corner, a few sessions at a time
start=$(date +%s)
names=()
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        name=${mode}_$corner
        rm -f "$out/$name.status"
        (session "$mode" "$corner" "$name" "" > "$out/$name.out"; echo $? > "$out/$name.status") &
        names+=("$name")
    done
done
wait
failed=0
for name in "${names[@]}"; do
    cat "$out/$name.out"
    if [ "$(cat "$out/$name.status" 2> /dev/null)" != "0" ]; then
        failed=$((failed + 1))
    fi
done
echo "FLAT ran ${#names[@]} sessions in $(( $(date +%s) - start )) s"

if [ $failed -ne 0 ]; then
    echo "FLAT FAIL: $failed of ${#names[@]} sessions failed"
    exit 1
fi
if [ $estimate -eq 1 ]; then
    echo "FLAT PASS (estimate): no negative slack in any session"
else
    echo "FLAT PASS: no negative slack in any session"
fi
