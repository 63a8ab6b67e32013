#!/bin/bash
# Idle-to-full-load power ratio of the standard cells

set -o pipefail
top_netlist=build/mvr_top/final.v
link_netlist=build/mvr_link/final.v
corner=slow
top_spef=build/mvr_top/final_CORNER.spef
link_spef=build/mvr_link/final_CORNER.spef
plan=flow/mvr_top/clock_plan.tcl
out=build/idle_power
run=
jobs=3
estimate=0
spef_given=0
selftest=0
limit_pct=18
STA=${STA:-sta}
YOSYS=${YOSYS:-yosys}
VERILATOR=${VERILATOR:-verilator}
PYTHON=${PYTHON_EXE:-python3}
flat_tag=POWER
flat_options="--top-netlist --link-netlist --top-spef --link-spef --corner --plan --out --run --jobs"

usage() {
    echo "usage: $0 [--top-netlist V] [--link-netlist V] [--top-spef SPEF] [--link-spef SPEF] [--corner slow]"
    echo "       [--plan TCL] [--out DIR] [--run NAME] [--jobs N] [--estimate] [--selftest]"
    echo "CORNER in a SPEF name stands for the corner."
}

source "$(dirname "$0")/flat_options.sh"
parse_flat_options "$@"
top_spef=${top_spef//CORNER/$corner}
link_spef=${link_spef//CORNER/$corner}
note=
if [ $estimate -eq 1 ]; then
    note=" (estimate)"
fi

fail() {
    echo "POWER FAIL: $*$note"
    exit 1
}

# Check tools and inputs
require_flat_tools "$STA" "$YOSYS" "$VERILATOR" "$PYTHON"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bench=tb/top/mvr_top_tb.sv
models=("$sram_models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "$top_netlist" "$link_netlist" "$top_spef" "$link_spef" "$plan" "$cell_lib" "$bench" design.json "${models[@]}"; do
    [ -f "$file" ] || fail "no file $file"
done
period=$("$PYTHON" -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
    || fail "design.json gives no first clock period"
mkdir -p "$out" || fail "can't make $out"
echo "POWER netlists $top_netlist and $link_netlist, parasitics $top_spef and $link_spef, corner $corner$note"

# Write cell models from the kit's Liberty, with the two latch clock gates that it leaves without a function
build_models() {
    "$YOSYS" -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells_liberty.v" > "$out/cells.log" 2>&1 \
        || fail "yosys could not model the cells, see $out/cells.log"

    # Trace the cell ports alone, which are all that the power session reads
    awk '
        /^module / { delete ports; off = 0 }
        /^  (input|output|inout) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
        /^  (reg|wire) / && !off { name = $NF; sub(/;$/, "", name); if (!(name in ports)) { print "  /*verilator tracing_off*/"; off = 1 } }
        /^endmodule/ && off { print "  /*verilator tracing_on*/" }
        { print }
    ' "$out/cells_liberty.v" > "$out/cells.v" || fail "could not write $out/cells.v"
    cat > "$out/clock_gates.v" << 'EOF'
// Latch clock gates of the kit, as their Liberty state tables give them
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
    output GCLK;
    input GATE;
    input CLK;
    /*verilator tracing_off*/
    reg enable;
    always @* if (!CLK) enable = GATE;
    assign GCLK = CLK & enable;
    /*verilator tracing_on*/
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;
    /*verilator tracing_off*/
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
    /*verilator tracing_on*/
endmodule
EOF

    # Dump one window of the unchanged bench, from the simulator's side
    cat > "$out/power_dump.sv" << 'EOF'
`timescale 1ns/1ps
module power_dump;
    mvr_top_tb bench ();
    longint from_ns;
    longint to_ns;
    string file;
    initial begin
        if ($value$plusargs("dump_from_ns=%d", from_ns)) begin
            if (!$value$plusargs("dump_to_ns=%d", to_ns) || !$value$plusargs("dump_file=%s", file)) begin
                $display("DUMP ERROR: give dump_to_ns and dump_file too");
                $finish;
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $display("DUMP %s from %0d to %0d ns", file, from_ns, to_ns);
            $finish;
        end
    end
endmodule
EOF

    # Trace the design, the dump and the lines of the bench that place dut, each of which holds the scope below it
    local first last
    first=$(grep -n "^ *mvr_top dut (" "$bench" | cut -d: -f1)
    [ "$(echo "$first" | wc -w)" -eq 1 ] || fail "$bench does not place mvr_top dut once"
    last=$(awk -v first="$first" 'NR > first && /^ *\);/ { print NR; exit }' "$bench")
    [ -n "$last" ] || fail "$bench does not close the dut instance"
    cat > "$out/trace.vlt" << EOF
\`verilator_config
tracing_off -file "$bench" -lines 1-$((first - 1))
tracing_off -file "$bench" -lines $((last + 1))-$(wc -l < "$bench")
EOF
}

# Build the gate-level simulation unless it is newer than every input
build_sim() {
    local binary=$out/sim/Vpower_dump
    local inputs=("$top_netlist" "$link_netlist" "$bench" "$cell_lib" "$0" "${models[@]}")
    if [ -x "$binary" ] && [ -z "$(find "${inputs[@]}" -newer "$binary" 2> /dev/null)" ]; then
        echo "POWER reusing the gate-level simulation $binary"
        return
    fi
    build_models
    echo "POWER building the gate-level simulation of both netlists"
    local start=$(date +%s)
    rm -rf "$out/sim"

    # Turn the gate optimisation off, because Verilator 5.046 otherwise stops in its localisation step on this traced design
    "$VERILATOR" --binary --timing --trace-saif --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style \
        --top-module power_dump -Mdir "$out/sim" -j "$jobs" --build-jobs "$jobs" \
        "$out/trace.vlt" "$out/cells.v" "$out/clock_gates.v" "${models[@]}" \
        "$top_netlist" "$link_netlist" "$bench" "$out/power_dump.sv" > "$out/build.log" 2>&1 \
        || fail "Verilator could not build the simulation, see $out/build.log"
    [ -x "$binary" ] || fail "no simulation $binary"
    echo "POWER built the simulation in $(( $(date +%s) - start )) s"
}

# Run the workload on the netlist and take its window bounds
run_workload() {
    local log=$out/workload.log
    local status=0
    if [ -s "$log" ] && [ "$log" -nt "$out/sim/Vpower_dump" ]; then
        echo "POWER reusing the workload run in $log"
    else
        local start=$(date +%s)
        "$out/sim/Vpower_dump" +test=workload +period_ns="$period" > "$log" 2>&1
        status=$?
        echo "POWER workload on the netlist ran in $(( $(date +%s) - start )) s"
    fi
    echo "POWER workload: $(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)"
    [ $status -eq 0 ] && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
        || fail "the workload does not pass on the netlist, see $log"
    for figure in full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns; do
        local value
        value=$(sed -n "s/^FIGURE $figure \([0-9][0-9]*\)$/\1/p" "$log")
        [ "$(echo "$value" | wc -w)" -eq 1 ] || fail "the workload printed no single FIGURE $figure, see $log"
        eval "$figure=$value"
    done
    [ "$full_load_end_ns" -gt "$full_load_start_ns" ] && [ "$idle_end_ns" -gt "$idle_start_ns" ] \
        || fail "empty window in $log"
    echo "POWER windows: full load $full_load_start_ns to $full_load_end_ns ns, idle $idle_start_ns to $idle_end_ns ns"
}

# Dump one window's activity, with the duration of the window alone
dump_window() {
    local window=$1 from=$2 to=$3
    local saif=$out/$window.saif
    local log=$out/$window.log
    if [ -s "$saif" ] && [ "$saif" -nt "$out/workload.log" ] && [ "$(cat "$saif.window" 2> /dev/null)" = "$from $to" ]; then
        echo "POWER reusing the $window activity in $saif"
        return 0
    fi
    rm -f "$saif" "$saif.window"
    local start=$(date +%s)
    "$out/sim/Vpower_dump" +test=workload +period_ns="$period" \
        +dump_from_ns="$from" +dump_to_ns="$to" +dump_file="$saif" > "$log" 2>&1
    grep -q "^DUMP $saif from $from to $to ns" "$log" && [ -s "$saif" ] \
        || { echo "POWER FAIL: no $window activity, see $log"; return 1; }

    # Verilator's SAIF counts its duration from time zero, with the signals taken as 0 before the dump,
    # so the toggle counts are the window's and only the duration is set to the window's length.
    local header
    header=$(head -20 "$saif" | tr -d '\n')
    case "$header" in
        *"(TIMESCALE 1ps)"*"(DURATION $((to * 1000)))"*) ;;
        *) echo "POWER FAIL: $saif does not have the 1 ps time scale and the duration from time zero"; return 1 ;;
    esac
    sed -i "0,/^(DURATION $((to * 1000)))\$/s//(DURATION $(( (to - from) * 1000 )))/" "$saif" || return 1
    echo "$from $to" > "$saif.window"
    echo "POWER dumped the $window window, $from to $to ns, into $saif in $(( $(date +%s) - start )) s"
}

# Run one power session, which writes the window's groups, and print its standard-cell power
power_session() {
    local window=$1 saif=$2 netlist=$3
    local log=$out/power_$window.log
    rm -f "$out/groups_$window.txt"
    POWER_WINDOW=$window POWER_CORNER=$corner POWER_ESTIMATE=$estimate POWER_SAIF=$saif \
        POWER_SCOPE=power_dump/bench/dut POWER_TOP_NETLIST=$top_netlist POWER_LINK_NETLIST=$netlist \
        POWER_TOP_SPEF=$top_spef POWER_LINK_SPEF=$link_spef POWER_PLAN=$plan POWER_GROUPS=$out/groups_$window.txt \
        "$STA" -no_init -no_splash -threads 1 -exit scripts/idle_power.tcl > "$log" 2>&1
    local status=$?
    grep -E "^POWER " "$log"
    if [ $status -ne 0 ] || ! grep -qE "^POWER $window standard_cell_mw [0-9.]+$" "$log"; then
        echo "POWER $window FAIL: the session gave no standard-cell power (exit $status), see $log"
        return 1
    fi
}

# Run two steps side by side, each into its own output, then show both and fail if either failed.
# Each step is a command and its arguments, and the two are given as: OUT1 STEP1... -- OUT2 STEP2...
side_by_side() {
    local first=() second=() first_out second_out first_status second_status
    first_out=$1
    shift
    while [ $# -gt 0 ] && [ "$1" != -- ]; do
        first+=("$1")
        shift
    done
    shift
    second_out=$1
    shift
    second=("$@")
    "${first[@]}" > "$first_out" &
    local first_pid=$!
    "${second[@]}" > "$second_out"
    second_status=$?
    wait $first_pid
    first_status=$?
    cat "$first_out" "$second_out"
    [ $first_status -eq 0 ] && [ $second_status -eq 0 ]
}

# Compare the two windows against the limit, and write the table of both
verdict() {
    "$PYTHON" scripts/power_table.py --idle "$1" --full "$2" --limit "$limit_pct" --estimate "$estimate" \
        --top-netlist "$top_netlist" --link-netlist "$link_netlist" --top-spef "$top_spef" --link-spef "$link_spef" \
        --corner "$corner" --run "$run" --table "$3"
}

start=$(date +%s)
build_sim
run_workload

if [ $selftest -eq 1 ]; then
    # Give the idle window the full load's activity, so that the ratio is 100% and must fail
    dump_window full_load "$full_load_start_ns" "$full_load_end_ns" || fail "no full-load activity"
    mkdir -p "$out/selftest"
    missed=0
    echo "POWER selftest: the full load's activity in both windows"
    side_by_side "$out/selftest/same_idle.out" power_session same_idle "$out/full_load.saif" "$link_netlist" \
        -- "$out/selftest/same_full.out" power_session same_full "$out/full_load.saif" "$link_netlist" > /dev/null
    if verdict "$out/groups_same_idle.txt" "$out/groups_same_full.txt" "$out/selftest/same.rst" > "$out/selftest/same.out"; then
        echo "POWER selftest: the check passed an idle window as busy as the full load"
        missed=1
    elif ! grep -qE "^POWER FAIL: the idle ratio 100\.00% is over" "$out/selftest/same.out"; then
        echo "POWER selftest: the check failed, but not on a ratio of 100%"
        missed=1
    fi
    grep -E "^POWER (idle|FAIL|PASS)" "$out/selftest/same.out"
    echo "POWER selftest: a window without its groups"
    if verdict "$out/groups_same_idle.txt" "$out/selftest/no_such_groups.txt" "$out/selftest/none.rst" > "$out/selftest/none.out"; then
        echo "POWER selftest: the check passed without the full load's groups"
        missed=1
    fi
    grep -E "^POWER FAIL" "$out/selftest/none.out"
    echo "POWER selftest: a missing partition netlist"
    if power_session missing "$out/full_load.saif" "$out/selftest/no_such_netlist.v" > "$out/selftest/missing.out"; then
        echo "POWER selftest: the check ran without the partition netlist"
        missed=1
    fi
    grep -E "FAIL" "$out/selftest/missing.out"
    [ $missed -eq 0 ] || fail "the selftest missed a bad input"
    echo "POWER PASS: the selftest fails equal activity in both windows, a missing window and a missing netlist$note"
    exit 0
fi

# Dump both windows, then work out their power, side by side
side_by_side "$out/dump_idle.out" dump_window idle "$idle_start_ns" "$idle_end_ns" \
    -- "$out/dump_full_load.out" dump_window full_load "$full_load_start_ns" "$full_load_end_ns" \
    || fail "a window's activity is missing"
side_by_side "$out/power_idle.out" power_session idle "$out/idle.saif" "$link_netlist" \
    -- "$out/power_full_load.out" power_session full_load "$out/full_load.saif" "$link_netlist" \
    || fail "a power session failed"
echo "POWER ran in $(( $(date +%s) - start )) s"
verdict "$out/groups_idle.txt" "$out/groups_full_load.txt" "$out/idle_power.rst"
