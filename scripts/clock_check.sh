#!/bin/bash
# Clock target check: clock_check.sh [--estimate] [--result FILE] [--taps FILE] [--plan FILE] [--jobs N] [--selftest] LEVEL [DB] [SPEF_DIR]
set -o pipefail
cd "$(dirname "$0")/.."

estimate=0
selftest=0
jobs=3
result=""
taps=""
plan=""
positional=()
while [ $# -gt 0 ]; do
    case "$1" in
        --estimate) estimate=1 ;;
        --selftest) selftest=1 ;;
        --result) result="$2"; shift ;;
        --taps) taps="$2"; shift ;;
        --plan) plan="$2"; shift ;;
        --jobs) jobs="$2"; shift ;;
        -*) echo "clock_check.sh: unknown option $1"; echo "CLOCK CHECK FAIL"; exit 1 ;;
        *) positional+=("$1") ;;
    esac
    shift
done
level="${positional[0]}"
link_build="${LINK_BUILD:-build/mvr_link}"
top_build="${TOP_BUILD:-build/mvr_top}"
out="${CLOCK_CHECK_DIR:-build/clock_check}"
case "$level" in
    mvr_link) build="$link_build"; blocks="" ;;
    mvr_top) build="$top_build"; blocks="mvr_link" ;;
    *) echo "clock_check.sh: LEVEL must be mvr_link or mvr_top, not '$level'"; echo "CLOCK CHECK FAIL"; exit 1 ;;
esac
database="${positional[1]:-$build/final.odb}"
spef_dir="${positional[2]:-$build}"
result="${result:-$out/mvr_link_clock.json}"
taps="${taps:-$out/mvr_top_taps.json}"
# Take the planned latencies that the clock tree stage wrote for this build, else the flow's plan
if [ -z "$plan" ]; then
    plan=flow/mvr_top/clock_plan.tcl
    [ -f "$top_build/trunk_plan.tcl" ] && plan=$top_build/trunk_plan.tcl
fi
macros=$(sed -n 's/^[A-Z]*_MACROS := //p' "flow/$level/config.mk")
corners="slow fast typ"
modes="func shift"
mkdir -p "$out"

# Time each corner on its own extraction, and typical on the nominal one
spef_of() {
    if [ "$1" = typ ]; then
        echo "$2/final.spef"
    else
        echo "$2/final_$1.spef"
    fi
}

# Run one session; it passes only if openroad ran to the end and its last line is CLOCK CHECK PASS.
# The slow corner in functional mode also judges insertion, skew and taps, and every session judges slew.
run_check() {
    local log=$1 corner=$2 mode=$3 full=0
    shift 3
    [ "$corner $mode" = "slow func" ] && full=1
    env -u CLOCK_LIMIT_SCALE DESIGN="$level" BUILD="$build" THREADS=1 CORNERS="$corner" MACROS="$macros" BLOCKS="$blocks" \
        BLOCK_BUILD_mvr_link="$link_build" CLOCK_DB="$database" CLOCK_SPEF="$(spef_of "$corner" "$spef_dir")" \
        CLOCK_CORNER="$corner" CLOCK_MODE="$mode" CLOCK_FULL=$full CLOCK_ESTIMATE=$estimate CLOCK_PLAN="$plan" \
        CLOCK_RESULT="$result" CLOCK_TAPS="$taps" "$@" \
        timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/clock_check.tcl > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "CLOCK CHECK PASS" ]; then
        [ "$(tail -n 1 "$log")" = "CLOCK CHECK FAIL" ] || echo "CLOCK CHECK FAIL" >> "$log"
        return 1
    fi
}

# Run every corner and mode, a few sessions at a time, the slow functional one first since the top reads its figures
run_all() {
    local names=() failed=0 name
    for mode in $modes; do
        for corner in $corners; do
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            name=${level}_${corner}_$mode
            rm -f "$out/$name.status"
            echo "CLOCK $corner corner, $mode mode: started"
            (run_check "$out/$name.log" "$corner" "$mode" CLOCK_SINKS="$out/${level}_clock_sinks.txt"
                echo $? > "$out/$name.status"
                echo "CLOCK $corner corner, $mode mode: $(tail -n 1 "$out/$name.log" | sed 's/^CLOCK CHECK //')") &
            names+=("$name")
        done
    done
    wait
    grep -v -E '^\[(INFO|WARNING)' "$out/${level}_slow_func.log"
    for name in "${names[@]:1}"; do
        grep -E '^CLOCK (FAIL|SLEW)' "$out/$name.log" | awk '!seen[$0]++' | sed "s/^/$name: /"
    done

    # Sum up the slews of every session
    echo ""
    echo "Clock-path slew of $level, worst late transition in ns (limit 0.150 ns at clock pins at typical)"
    printf "%-6s %-6s %10s %-50s %9s  %s\n" corner mode "clock pin" pin "tree pin" verdict
    for name in "${names[@]}"; do
        local line
        line=$(grep -E '^CLOCK SLEW ' "$out/$name.log" | tail -n 1)
        if [ -z "$line" ]; then
            printf "%-6s %-6s %10s %-50s %9s  %s\n" "$(echo "$name" | cut -d_ -f3)" "$(echo "$name" | cut -d_ -f4)" - - - "FAIL no slew report"
            failed=1
            continue
        fi
        echo "$line" | awk '{ printf "%-6s %-6s %10.3f %-50s %9.3f  %s%s\n", $3, $4, $6, $7, $9, $13, ($12 > 0 ? " (" $12 " pins over)" : "") }'
    done
    for name in "${names[@]}"; do
        [ "$(cat "$out/$name.status" 2> /dev/null)" = 0 ] || { echo "CLOCK FAIL session $name, see $out/$name.log"; failed=1; }
    done
    if [ $failed -ne 0 ]; then
        echo "CLOCK CHECK FAIL"
        return 1
    fi
    echo "CLOCK CHECK PASS"
}

if [ $selftest -eq 0 ]; then
    run_all
    exit $?
fi

# Check that each bad input makes the check fail on the item it spoils
expect_miss() {
    local name=$1 pattern=$2 corner=$3 mode=$4
    shift 4
    echo "CLOCK SELFTEST $name ($corner corner, $mode mode)"
    if run_check "$out/${level}_selftest_$name.log" "$corner" "$mode" "$@"; then
        echo "CLOCK SELFTEST $name: the check passed"
        return 1
    fi
    if ! grep -Eq "$pattern" "$out/${level}_selftest_$name.log"; then
        echo "CLOCK SELFTEST $name: the check failed, but not with '$pattern'"
        tail -n 5 "$out/${level}_selftest_$name.log"
        return 1
    fi
    grep -E "$pattern" "$out/${level}_selftest_$name.log" | head -n 1
    echo "CLOCK SELFTEST $name: failed as it should"
    return 0
}

failed=0
mkdir -p "$out/selftest_no_parasitics"
if [ "$level" = mvr_link ]; then
    expect_miss tight_limits '^core_clk +partition .* 0\.051 +0\.006 +[A-Za-z]+ +FAIL insertion, skew$' slow func \
        CLOCK_LIMIT_SCALE=0.01 CLOCK_RESULT="$out/selftest_mvr_link_clock.json" || failed=1
else
    wrong_plan="$out/clock_plan_wrong.tcl"
    awk '!done && /planned [0-9.]+\}/ { sub(/planned [0-9.]+\}/, "planned -1.0}"); done = 1 } { print }' "$plan" > "$wrong_plan"
    first_tap=$(awk '/planned -1.0\}/ { print $1; exit }' "$wrong_plan")
    expect_miss wrong_plan "^$first_tap .* -1.000 .*FAIL .*offset" slow func \
        CLOCK_PLAN="$wrong_plan" CLOCK_TAPS="$out/selftest_mvr_top_taps.json" || failed=1
    expect_miss tight_limits '^core_clk +block .* 0\.051 +0\.008 +[A-Za-z]+ +FAIL insertion, skew$' slow func \
        CLOCK_LIMIT_SCALE=0.01 CLOCK_TAPS="$out/selftest_mvr_top_taps.json" || failed=1
fi
expect_miss tight_slew '^CLOCK FAIL [0-9]+ clock pins over 2 ps at typ in func mode' typ func CLOCK_LIMIT_SCALE=0.01 || failed=1
expect_miss no_parasitics '^CLOCK FAIL no parasitics .*selftest_no_parasitics/final_fast\.spef' fast shift \
    CLOCK_SPEF="$out/selftest_no_parasitics/final_fast.spef" || failed=1
if [ $failed -ne 0 ]; then
    echo "CLOCK SELFTEST FAIL"
    exit 1
fi
echo "CLOCK SELFTEST PASS"
