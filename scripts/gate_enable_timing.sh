#!/bin/bash
# Clock-gate enable timing: gate_enable_timing.sh [--estimate] [--selftest] [--out DIR] LEVEL [DB] [SPEF_DIR]
set -o pipefail
cd "$(dirname "$0")/.."

estimate=0
selftest=0
out=build/gate_enable
positional=()
while [ $# -gt 0 ]; do
    case "$1" in
        --estimate) estimate=1 ;;
        --selftest) selftest=1 ;;
        --out) out="$2"; shift ;;
        -*) echo "GATE FAIL: unknown option $1"; exit 1 ;;
        *) positional+=("$1") ;;
    esac
    shift
done
level="${positional[0]}"
link_build="${LINK_BUILD:-build/mvr_link}"
top_build="${TOP_BUILD:-build/mvr_top}"
case "$level" in
    mvr_link) build="$link_build"; blocks=""; plan="" ;;
    mvr_top) build="$top_build"; blocks="mvr_link"; plan=flow/mvr_top/clock_plan.tcl ;;
    *) echo "GATE FAIL: LEVEL must be mvr_link or mvr_top, not '$level'"; exit 1 ;;
esac
database="${positional[1]:-$build/final.odb}"
spef_dir="${positional[2]:-$build}"
macros=$(sed -n 's/^[A-Z]*_MACROS := //p' "flow/$level/config.mk")
mkdir -p "$out" || exit 1

# Time one corner on its own extraction; the session passes only if its last line says so
session() {
    local corner=$1 name=$2
    shift 2
    local log=$out/$name.log
    env DESIGN="$level" BUILD="$build" THREADS=1 CORNERS="$corner" MACROS="$macros" BLOCKS="$blocks" \
        BLOCK_BUILD_mvr_link="$link_build" GATE_CORNER="$corner" GATE_DB="$database" \
        GATE_SPEF="$spef_dir/final_$corner.spef" GATE_PLAN="$plan" GATE_ESTIMATE=$estimate GATE_EXTRA_SDC="" \
        GATE_REPORT="$out/$name.rpt" "$@" \
        timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/gate_enable_timing.tcl > "$log" 2>&1
    local status=$?
    [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "GATE $corner CHECK PASS" ]
}

if [ $selftest -eq 1 ]; then
    failed=0

    # Check that each bad input fails the check with its own finding
    expect_fail() {
        local name=$1 pattern=$2
        shift 2
        echo "GATE SELFTEST $name"
        if session slow "selftest_$name" "$@"; then
            echo "GATE SELFTEST $name: the check passed"
            failed=1
        elif ! grep -Eq "$pattern" "$out/selftest_$name.log"; then
            echo "GATE SELFTEST $name: the check failed, but not with '$pattern'"
            grep -E "FAIL" "$out/selftest_$name.log" | head -n 3
            failed=1
        else
            grep -E "$pattern" "$out/selftest_$name.log" | head -n 1
            echo "GATE SELFTEST $name: failed as it should"
        fi
    }
    # Leave no time at all on every enable path, which must then fail setup at every gate
    echo 'set_max_delay 0.0 -to [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]' \
        > "$out/selftest_no_time.sdc"
    expect_fail no_time '^GATE slow ([0-9]+) misses on \1 gates' GATE_EXTRA_SDC="$out/selftest_no_time.sdc"
    echo 'set_false_path -to [get_pins -of_objects [lindex [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] 0] -filter "lib_pin_name == GATE"]' \
        > "$out/selftest_untimed.sdc"
    expect_fail untimed '^GATE slow FAIL: \S+/GATE has no setup check' GATE_EXTRA_SDC="$out/selftest_untimed.sdc"
    printf 'set core_taps {\n    X {gate no_such_gate pin no_such_gate/GCLK planned 0.0}\n}\n' > "$out/selftest_plan.tcl"
    expect_fail missing_gate "^GATE slow FAIL: the trunk plan's gate no_such_gate of tap X is no clock gate" \
        GATE_PLAN="$out/selftest_plan.tcl"
    expect_fail missing_spef "^GATE slow FAIL: no file $out/no_such.spef" GATE_SPEF="$out/no_such.spef"
    if [ $failed -ne 0 ]; then
        echo "GATE SELFTEST FAIL"
        exit 1
    fi
    echo "GATE SELFTEST PASS"
    exit 0
fi

# Time both corners side by side
echo "GATE $level from $database with the extraction in $spef_dir"
for corner in slow fast; do
    (session $corner "${level}_$corner"; echo $? > "$out/${level}_$corner.status") &
done
wait
failed=0
for corner in slow fast; do
    grep -E "^GATE $corner (reading|note|FAIL|worst|[0-9]+ misses|every|CHECK)" "$out/${level}_$corner.log"
    [ "$(cat "$out/${level}_$corner.status")" = 0 ] || failed=1
done

# Join both corners into one row per gate, and fail on a gate that only one corner found
echo ""
echo "Clock-gate enables of $level in func mode: slack in ns at the slow and fast corners, worst of the four"
awk '
    function lower(worst, value) {
        return (value == "-" || (worst != "" && worst + 0 <= value + 0)) ? worst : value
    }
    $1 == "GATE" && ($2 == "slow" || $2 == "fast") && $3 == "gate" && NF == 10 {
        gate[$4] = 1; tap[$4] = $5; setup[$2, $4] = $6; hold[$2, $4] = $9
    }
    END {
        missing = 0
        for (name in gate) {
            worst = ""
            for (i = 1; i <= 2; i++) {
                corner = (i == 1) ? "slow" : "fast"
                if (!((corner, name) in setup)) {
                    missing++
                    setup[corner, name] = hold[corner, name] = "none"
                    continue
                }
                worst = lower(lower(worst, setup[corner, name]), hold[corner, name])
            }
            printf "%-48s %-5s %10s %10s %10s %10s %10s\n", name, tap[name], setup["slow", name], hold["slow", name], \
                setup["fast", name], hold["fast", name], (worst == "" ? "-" : worst)
        }
        if (missing) {
            printf "GATE FAIL: %d gates were timed at one corner only\n", missing
        }
    }' "$out/${level}_slow.log" "$out/${level}_fast.log" | sort -k2,2 -k1,1 > "$out/${level}_gates.txt"
printf "%-48s %-5s %10s %10s %10s %10s %10s\n" gate tap "setup slow" "hold slow" "setup fast" "hold fast" worst
cat "$out/${level}_gates.txt"
grep -q "^GATE FAIL" "$out/${level}_gates.txt" && failed=1
if [ $failed -ne 0 ]; then
    echo "GATE CHECK FAIL: see $out/${level}_slow.log and $out/${level}_fast.log"
    exit 1
fi
echo "GATE CHECK PASS: every clock-gate enable of $level meets setup and hold at both corners"
