#!/bin/bash
# Scan shift simulation: scan_sim.sh link|top [DATABASE [PARTITION_DATABASE]] or --selftest
set -u -o pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
work=${SCAN_BUILD:-build/scan_sim}
link_build=${LINK_BUILD:-build/mvr_link}
top_build=${TOP_BUILD:-build/mvr_top}
threads=${SCAN_THREADS:-2}
openroad_cmd=(openroad -no_init -no_splash -threads "$threads" -exit)
link_macros=RM_IHPSG13_2P_256x32_c2_bm_bist
top_macros=RM_IHPSG13_1P_2048x64_c2_bm_bist
started=$(date +%s)

finish() {
    echo "SCAN took $(($(date +%s) - started)) s"
    if [ "$1" = pass ]; then
        echo "SCAN SIM PASS"
        exit 0
    fi
    echo "SCAN SIM FAIL"
    exit 1
}

stop() {
    echo "SCAN FAIL: $*"
    finish fail
}

# Pick the final database, or the placed one while no final one exists
default_database() {
    if [ -f "$1/final.odb" ]; then
        echo "$1/final.odb"
    else
        echo "$1/6_place.odb"
    fi
}

# Copy the stitch log that made a database, refusing one written after it
take_stitch_log() {
    local log
    log=$(dirname "$1")/5_gpl.log
    [ -f "$log" ] || stop "the stitch log $log is missing"
    [ "$log" -nt "$1" ] && stop "the stitch log $log is newer than $1, so it may describe other chains"
    cp "$log" "$2"
}

# Copy a database or netlist into a work folder, naming the copy in $taken
take() {
    local source=$1 folder=$2 name=$3
    [ -f "$source" ] || stop "$source does not exist"
    case "$source" in
        *.odb)
            taken=$folder/$name.odb
            cp "$source" "$taken" || stop "cannot copy $source"
            ;;
        *.v)
            taken=$folder/$name.input.v
            cp "$source" "$taken" || stop "cannot copy $source"
            cp "$source" "$folder/$name.v"
            ;;
        *)
            stop "$source is neither an .odb database nor a .v netlist"
            ;;
    esac
}

# Trace one level's chains; leaves the netlist, table and lengths in the folder
trace() {
    local design=$1 input=$2 folder=$3 stitch_log=$4 macros=$5 block_lef=${6:-} block_table=${7:-}
    echo "SCAN tracing $design from $input"
    SCAN_DESIGN=$design SCAN_INPUT=$input SCAN_MACROS=$macros \
        SCAN_BLOCK_LEFS=$block_lef SCAN_BLOCK_TABLE=$block_table \
        SCAN_NETLIST=$folder/$design.v SCAN_STITCH_LOGS=$stitch_log \
        SCAN_TABLE=$folder/$design.chains SCAN_MEMBERS=$folder/$design.members \
        SCAN_LENGTHS=$folder/$design.lengths \
        "${openroad_cmd[@]}" scripts/scan_trace.tcl > "$folder/$design.trace.log" 2>&1
    grep -E "^(SCAN|TRACE)" "$folder/$design.trace.log"
    if [ "$(tail -1 "$folder/$design.trace.log")" = "TRACE PASS" ]; then
        return 0
    fi
    grep -E "^\[ERROR|^Error" "$folder/$design.trace.log" | head -5
    return 1
}

# Read the verdict line that a trace or simulation log ends with
verdict() {
    local line
    line=$(grep -E "^$2 (PASS|FAIL)$" "$1" 2>/dev/null | tail -1)
    if [ -n "$line" ]; then
        echo "${line#"$2 "}"
    else
        echo "no verdict"
    fi
}

# Write the cell models from the kit's Liberty and empty macros
make_models() {
    local lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    mkdir -p "$work/models"
    [ -f "$lib" ] || stop "$lib does not exist"
    yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $work/models/sg13g2_cells.v" \
        > "$work/models/yosys.log" 2>&1 || stop "yosys could not model the cells (see $work/models/yosys.log)"
    yosys -q -p "read_liberty -lib $srams/${link_macros}_typ_1p20V_25C.lib; read_liberty -lib $srams/${top_macros}_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/models/srams.v" \
        >> "$work/models/yosys.log" 2>&1 || stop "yosys could not write the macro shells (see $work/models/yosys.log)"

    # Yosys leaves out the clock gate, whose Liberty model is a state table
    if grep -q "^module sg13g2_slgcp_1(" "$work/models/sg13g2_cells.v"; then
        stop "the generated cells already hold sg13g2_slgcp_1"
    fi

    # Give the filler cells, which have no Liberty view and no signal pins, empty shells
    awk '/^MACRO /{name = $2; signals[name] = 0} /^ *PIN /{if ($2 != "VDD" && $2 != "VSS") signals[name]++}
        END {for (name in signals) if (signals[name] == 0) print name}' \
        "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" | sort | while read -r cell; do
        grep -q "^module $cell(" "$work/models/sg13g2_cells.v" || printf 'module %s;\nendmodule\n' "$cell"
    done > "$work/models/fillers.v"
    echo "SCAN cell models: $(grep -c '^module' "$work/models/sg13g2_cells.v") from Liberty, the clock gate from tb/scan"
}

# Build and run the shift bench on netlists
simulate() {
    local bench=$1 folder=$2 lengths=$3
    shift 3
    echo "SCAN building $bench"
    rm -rf "$folder/obj"
    if ! verilator --binary --timing -j "$threads" --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -Mdir "$folder/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        "$root/tb/scan/scan_shift_check.sv" "$root/tb/scan/$bench.sv" "$root/tb/scan/sg13g2_slgcp_1.v" \
        "$work/models/sg13g2_cells.v" "$work/models/fillers.v" "$work/models/srams.v" "$@" > "$folder/build.log" 2>&1; then
        grep -E "%Error" "$folder/build.log" | head -5
        echo "SCAN FAIL: $bench does not build (see $folder/build.log)"
        return 1
    fi
    echo "SCAN built $bench with $(grep -c '%Warning' "$folder/build.log") warnings"
    "$folder/obj/V$bench" +lengths="$lengths" +verilator+rand+reset+2 +verilator+seed+5 > "$folder/sim.log" 2>&1
    grep -E "^(SCAN|SHIFT)" "$folder/sim.log"
    if ! grep -qE "^SHIFT (PASS|FAIL)" "$folder/sim.log"; then
        tail -3 "$folder/sim.log"
        echo "SCAN FAIL: $bench gave no verdict (see $folder/sim.log)"
        return 1
    fi
    [ "$(grep -E '^SHIFT (PASS|FAIL)' "$folder/sim.log")" = "SHIFT PASS" ]
}

# Write one level's netlist, with its instances renamed for Icarus, and its shift-path delays at a corner
# from the layout's own extraction of that corner
write_delays() {
    local design=$1 database=$2 corner=$3 folder=$4 macros=$5 blocks=${6:-} block_build=${7:-}
    local spef
    spef=$(dirname "$database")/final_$corner.spef
    mkdir -p "$folder"
    DESIGN=$design BUILD=$(dirname "$database") THREADS=1 CORNERS=$corner MACROS=$macros BLOCKS=$blocks \
        BLOCK_BUILD_mvr_link=$block_build SCAN_CORNER=$corner SCAN_DB=$database SCAN_SPEF=$spef \
        SCAN_MAP=$folder/$design.map SCAN_KEEP=$folder/$design.keep SCAN_NETLIST=$folder/$design.v \
        SCAN_SDF=$folder/${design}_full.sdf \
        openroad -no_init -no_splash -threads 1 -exit scripts/scan_sdf.tcl > "$folder/$design.sdf.log" 2>&1
    grep -E "^SCAN" "$folder/$design.sdf.log"
    if [ "$(tail -1 "$folder/$design.sdf.log")" != "SDF PASS" ]; then
        echo "SCAN FAIL: no $corner delays for $design (see $folder/$design.sdf.log)"
        return 1
    fi
    python3 scripts/scan_sdf.py --sdf "$folder/${design}_full.sdf" --keep "$folder/$design.keep" \
        --out "$folder/$design.sdf" | tee "$folder/$design.sdf.counts"
}

# Run a delay simulation at the fast and at the slow corner side by side, each a function given its corner
both_corners() {
    local step=$1 where=$2 design=$3 corner status=0
    for corner in fast slow; do
        mkdir -p "$where/$corner"
        ("$step" "$corner" > "$where/$corner/run.out" 2>&1; echo $? > "$where/$corner/status") &
    done
    wait
    for corner in fast slow; do
        echo "SCAN with $corner delays:"
        cat "$where/$corner/run.out"
        [ "$(cat "$where/$corner/status")" = 0 ] || status=1
    done
    unseen "$where/slow/$design.sdf.counts" "${4:-}"
    return $status
}

# Shift every chain in Icarus with the delays annotated, each SDF given as SCOPE=FILE after the netlists
delay_sim() {
    local bench=$1 folder=$2 lengths=$3 corner=$4
    shift 4
    local netlists=() annotations=() item
    for item in "$@"; do
        case "$item" in
            *=*) annotations+=("$item") ;;
            *) netlists+=("$item") ;;
        esac
    done
    {
        echo '`timescale 1ns/1ps'
        echo "module scan_delay;"
        echo "    $bench bench ();"
        echo "    initial begin"
        for item in "${annotations[@]}"; do
            echo "        \$sdf_annotate(\"${item#*=}\", ${item%%=*});"
        done
        echo "    end"
        echo "endmodule"
    } > "$folder/scan_delay.v"
    [ -s "$lengths" ] || { echo "SCAN FAIL: no chain lengths $lengths"; return 1; }
    local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    echo "SCAN building $bench with $corner delays in Icarus"
    if ! iverilog -g2012 -gspecify -ginterconnect -T max -s scan_delay -o "$folder/shift.vvp" \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$work/models/srams.v" "${netlists[@]}" \
        "$root/tb/scan/scan_shift_check.sv" "$root/tb/scan/$bench.sv" "$folder/scan_delay.v" > "$folder/build.log" 2>&1; then
        grep -iE "error" "$folder/build.log" | head -5
        echo "SCAN FAIL: $bench does not build in Icarus (see $folder/build.log)"
        return 1
    fi
    local start
    start=$(date +%s)
    timeout 3600 vvp -n "$folder/shift.vvp" +lengths="$lengths" > "$folder/sim.log" 2>&1
    echo "SCAN $corner delay simulation ran in $(($(date +%s) - start)) s"
    grep -E "^(SCAN|SHIFT)" "$folder/sim.log" | grep -v ": bit "
    if grep -qE "SDF ERROR|SDF WARNING|VPI error|^Error" "$folder/sim.log"; then
        grep -E "SDF ERROR|SDF WARNING|VPI error|^Error" "$folder/sim.log" | head -5
        echo "SCAN FAIL: Icarus did not annotate every delay (see $folder/sim.log)"
        return 1
    fi
    if ! grep -qE "^SHIFT (PASS|FAIL)" "$folder/sim.log"; then
        tail -3 "$folder/sim.log"
        echo "SCAN FAIL: $bench gave no verdict with $corner delays (see $folder/sim.log)"
        return 1
    fi
    [ "$(grep -E '^SHIFT (PASS|FAIL)' "$folder/sim.log")" = "SHIFT PASS" ]
}

# Say what the delay simulations leave unseen, with the counts of the last SDF
unseen() {
    local counts=$1
    if [ ! -s "$counts" ]; then
        echo "SCAN no delays were written, so no delay simulation ran"
        return
    fi
    echo "SCAN the delay simulations do not see:"
    echo "SCAN   setup, hold and width checks, which Icarus ignores ($(sed -n 's/.*, timing checks \([0-9]*\).*/\1/p' "$counts") in the last SDF);"
    echo "SCAN     a violation shows only where the annotated delays let the wrong bit through"
    echo "SCAN   on-chip variation: each arc has one delay of its corner, without the SDC's early and late derates"
    echo "SCAN   state-dependent delays: $(sed -n 's/.*, conditional arcs \([0-9]*\).*/\1/p' "$counts") conditional arcs give way to each cell's unconditional arc"
    echo "SCAN   $(sed -n 's/.*cells left out \([0-9]*\), wires \([0-9]*\), wires left out \([0-9]*\).*/\1 cells and \3 wires/p' "$counts") off the shift path, which keep no delay:"
    echo "SCAN     functional logic, which drives only data pins that scan enable deselects and gate enables that it overrides"
    echo "SCAN   scan enable, scan mode and the resets, which are held from time zero, so their own timing is not simulated"
    echo "SCAN   the SRAMs, which are empty shells, and the capture cycle, since scan enable never falls"
    echo "SCAN   slews: each delay is that of the timing run, and pulses shorter than a cell's delay are filtered"
    if [ -n "${2:-}" ]; then
        echo "SCAN   $2"
    fi
}

# Check one partition netlist or database
check_link() {
    local database=$1 folder=$2 stitch_log=$3 result=0
    mkdir -p "$folder"
    take "$database" "$folder" mvr_link
    trace mvr_link "$taken" "$folder" "$stitch_log" "$link_macros" || result=1
    [ -s "$folder/mvr_link.v" ] || stop "no partition netlist was written"
    simulate mvr_link_scan_tb "$folder/sim" "$folder/mvr_link.lengths" "$folder/mvr_link.v" || result=1
    return $result
}

for tool in openroad yosys verilator iverilog vvp python3; do
    command -v $tool > /dev/null || stop "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || stop "FLOW_HOME and PDK_ROOT must be set"
mkdir -p "$work"
mode=${1:-}

case "$mode" in
    link)
        database=${2:-$(default_database "$link_build")}
        echo "SCAN partition from $database"
        folder=$work/link
        rm -rf "$folder"
        mkdir -p "$folder/sim"
        take_stitch_log "$database" "$folder/stitch.log"
        make_models
        result=0
        check_link "$database" "$folder" "$folder/stitch.log" || result=1

        # Shift again with the routed layout's delays at the fast and the slow corner
        link_corner() {
            write_delays mvr_link "$database" "$1" "$folder/delay/$1" "$link_macros" \
                && delay_sim mvr_link_scan_tb "$folder/delay/$1" "$folder/mvr_link.lengths" "$1" \
                    "$folder/delay/$1/mvr_link.v" "bench.dut=$folder/delay/$1/mvr_link.sdf"
        }
        both_corners link_corner "$folder/delay" mvr_link || result=1
        [ $result -eq 0 ] && finish pass
        finish fail
        ;;
    top)
        database=${2:-$(default_database "$top_build")}
        link_database=${3:-$(default_database "$link_build")}
        echo "SCAN top from $database with the partition from $link_database"
        folder=$work/top
        rm -rf "$folder"
        mkdir -p "$folder/link" "$folder/sim"
        take_stitch_log "$link_database" "$folder/link/stitch.log"
        take_stitch_log "$database" "$folder/stitch.log"
        cp "$(dirname "$link_database")/mvr_link.lef" "$folder/mvr_link.lef" || stop "the partition abstract mvr_link.lef is missing"
        make_models
        result=0

        # Trace the partition first, since the top's chains 0 to 31 run through it
        take "$link_database" "$folder/link" mvr_link
        trace mvr_link "$taken" "$folder/link" "$folder/link/stitch.log" "$link_macros" || result=1
        [ -s "$folder/link/mvr_link.chains" ] || stop "the partition's chains were not traced"

        take "$database" "$folder" mvr_top
        trace mvr_top "$taken" "$folder" "$folder/stitch.log" "$top_macros" \
            "$folder/mvr_link.lef" "$folder/link/mvr_link.chains" || result=1
        [ -s "$folder/mvr_top.v" ] && [ -s "$folder/link/mvr_link.v" ] || stop "the netlists were not written"
        simulate mvr_top_scan_tb "$folder/sim" "$folder/mvr_top.lengths" \
            "$folder/link/mvr_link.v" "$folder/mvr_top.v" || result=1

        # Shift again with the routed layouts' delays, each partition copy with the partition's own
        top_corner() {
            local delays=$folder/delay/$1
            write_delays mvr_link "$link_database" "$1" "$delays/link" "$link_macros" \
                && write_delays mvr_top "$database" "$1" "$delays" "$top_macros" mvr_link "$(dirname "$link_database")" \
                && delay_sim mvr_top_scan_tb "$delays" "$folder/mvr_top.lengths" "$1" "$delays/link/mvr_link.v" \
                    "$delays/mvr_top.v" "bench.dut=$delays/mvr_top.sdf" "bench.dut.u_link0=$delays/link/mvr_link.sdf" \
                    "bench.dut.u_link1=$delays/link/mvr_link.sdf" "bench.dut.u_link2=$delays/link/mvr_link.sdf" \
                    "bench.dut.u_link3=$delays/link/mvr_link.sdf"
        }
        both_corners top_corner "$folder/delay" mvr_top \
            "inside each partition copy, the delays of the partition's own timing run, with input slews from its SDC" || result=1
        [ $result -eq 0 ] && finish pass
        finish fail
        ;;
    --selftest)
        database=$(default_database "$link_build")
        top_database=$(default_database "$top_build")
        echo "SCAN self-test on faults in the partition from $database and the top from $top_database"
        folder=$work/selftest
        rm -rf "$folder"
        mkdir -p "$folder/clean/top"
        take_stitch_log "$database" "$folder/stitch.log"
        take_stitch_log "$top_database" "$folder/top_stitch.log"
        cp "$(dirname "$database")/mvr_link.lef" "$folder/mvr_link.lef" || stop "the partition abstract mvr_link.lef is missing"
        make_models

        # Trace the clean netlists for their chain members
        take "$database" "$folder/clean" mvr_link
        trace mvr_link "$taken" "$folder/clean" "$folder/stitch.log" "$link_macros" > /dev/null \
            || stop "the clean partition does not pass its trace (see $folder/clean/mvr_link.trace.log)"
        caught=0
        count=0

        # Delay one flop's clock by 5 ns, which lets the bit before it through in the same edge, so that
        # its chain must come out one flop short; the delays must also be refused without their SPEF
        echo "SCAN fault delay"
        count=$((count + 1))
        delays=$folder/delay
        chain_flop=$(awk '$1 == 0 && $2 == "flop" { if (++n == 10) { gsub(/^\{|\}$/, "", $3); print $3; exit } }' \
            "$folder/clean/mvr_link.members")
        chain_length=$((16#$(head -n 1 "$folder/clean/mvr_link.lengths")))
        shift_result="not run"
        if write_delays mvr_link "$database" slow "$delays" "$link_macros" > "$delays.out" 2>&1; then
            spoiled=$(awk -v name="${chain_flop//\\/\\\\}" '$2 == name { print $1 }' "$delays/mvr_link.map")
            [ -n "$spoiled" ] || spoiled=$chain_flop
            python3 scripts/scan_sdf.py --sdf "$delays/mvr_link_full.sdf" --keep "$delays/mvr_link.keep" \
                --out "$delays/spoiled.sdf" --spoil "$spoiled/CLK" 5.0 \
                && delay_sim mvr_link_scan_tb "$delays" "$folder/clean/mvr_link.lengths" slow "$delays/mvr_link.v" \
                    "bench.dut=$delays/spoiled.sdf" | grep -E "FAIL|chain 0:"
            shift_result=$(verdict "$delays/sim.log" SHIFT)
            grep -qE "^SCAN chain 0: expected $chain_length, head after $((chain_length - 1)) cycles" "$delays/sim.log" \
                || shift_result="$shift_result without chain 0 one flop short"
        fi
        if [ "$shift_result" = FAIL ]; then
            echo "SCAN fault delay caught: shift $shift_result"
            caught=$((caught + 1))
        else
            echo "SCAN FAIL: fault delay missed: shift $shift_result"
        fi
        echo "SCAN fault no_spef"
        count=$((count + 1))
        if write_delays mvr_link "$folder/clean/mvr_link.odb" slow "$folder/no_spef" "$link_macros" > "$folder/no_spef.out" 2>&1; then
            echo "SCAN FAIL: fault no_spef missed: delays were written without the corner's SPEF"
        else
            grep -E "^SCAN FAIL: no file" "$folder/no_spef/mvr_link.sdf.log"
            echo "SCAN fault no_spef caught"
            caught=$((caught + 1))
        fi

        # Trace the clean top for its chain members
        take "$top_database" "$folder/clean/top" mvr_top
        trace mvr_top "$taken" "$folder/clean/top" "$folder/top_stitch.log" "$top_macros" \
            "$folder/mvr_link.lef" "$folder/clean/mvr_link.chains" > /dev/null \
            || stop "the clean top does not pass its trace (see $folder/clean/top/mvr_top.trace.log)"
        echo "SCAN the clean netlists pass their traces"

        # Every fault must fail the trace with its own finding, and the first three the simulation too
        while IFS=: read -r fault design finding simulated <&3; do
            echo "SCAN fault $fault"
            count=$((count + 1))
            mkdir -p "$folder/$fault/sim"
            if [ $design = mvr_top ]; then
                clean=$folder/clean/top
                macros=$top_macros
                stitch_log=$folder/top_stitch.log
                block_lef=$folder/mvr_link.lef
                block_table=$folder/clean/mvr_link.chains
            else
                clean=$folder/clean
                macros=$link_macros
                stitch_log=$folder/stitch.log
                block_lef=""
                block_table=""
            fi
            SCAN_FAULT=$fault SCAN_DESIGN=$design SCAN_MACROS=$macros SCAN_BLOCK_LEFS=$block_lef \
                SCAN_INPUT=$clean/$design.v SCAN_MEMBERS=$clean/$design.members \
                SCAN_NETLIST=$folder/$fault/$design.v \
                "${openroad_cmd[@]}" scripts/scan_corrupt.tcl > "$folder/$fault/corrupt.log" 2>&1
            grep "^SCAN" "$folder/$fault/corrupt.log"
            [ -s "$folder/$fault/$design.v" ] || stop "fault $fault was not written (see $folder/$fault/corrupt.log)"
            trace $design "$folder/$fault/$design.v" "$folder/$fault" "$stitch_log" "$macros" "$block_lef" "$block_table" \
                | grep "FAIL" | head -4
            trace_result=$(verdict "$folder/$fault/$design.trace.log" TRACE)
            grep -q "^SCAN FAIL: .*$finding" "$folder/$fault/$design.trace.log" || trace_result="$trace_result without '$finding'"
            shift_result="not run"
            if [ "$simulated" = yes ]; then
                simulate mvr_link_scan_tb "$folder/$fault/sim" "$folder/$fault/mvr_link.lengths" \
                    "$folder/$fault/mvr_link.v" | grep "FAIL" | head -4
                shift_result=$(verdict "$folder/$fault/sim/sim.log" SHIFT)
            fi
            if [ "$trace_result" = FAIL ] && [ "$simulated" = no -o "$shift_result" = FAIL ]; then
                echo "SCAN fault $fault caught: trace $trace_result, shift $shift_result"
                caught=$((caught + 1))
            else
                echo "SCAN FAIL: fault $fault missed: trace $trace_result, shift $shift_result"
            fi
        done 3<<'FAULTS'
swap:mvr_link:reaches scan_out:yes
cut:mvr_link:without reaching a scan output:yes
enable:mvr_link:does not shift on scan_en:yes
drop:mvr_link:where the stitch log states:no
stage:mvr_link:the first stage of a synchroniser:no
crossing:mvr_top:in place of u_link0:no
lockup:mvr_top:without a lockup latch:no
FAULTS
        echo "SCAN self-test caught $caught of $count faults"
        [ $caught -eq $count ] && finish pass
        finish fail
        ;;
    *)
        echo "usage: scripts/scan_sim.sh link [DATABASE] | top [DATABASE [PARTITION_DATABASE]] | --selftest"
        finish fail
        ;;
esac
