#!/usr/bin/env bash
# Hand-off views of both levels

set -uo pipefail

out=${HANDOFF_OUT:-build/handoff}
link_build=${LINK_BUILD:-build/mvr_link}
top_build=${TOP_BUILD:-build/mvr_top}
signoff_out=${SIGNOFF_OUT:-build/signoff}
threads=${THREADS:-2}
tolerance=${HANDOFF_TOLERANCE_NS:-0.020}
run=${HANDOFF_RUN:-}
document=${HANDOFF_DOC:-doc/integration.rst}
python=${PYTHON:-python3}
klayout_python=${PYTHON_EXE:-python3}
link_macros=${LINK_MACROS:-$(sed -n 's/^LINK_MACROS := //p' flow/mvr_link/config.mk)}
top_macros=${TOP_MACROS:-$(sed -n 's/^TOP_MACROS := //p' flow/mvr_top/config.mk)}
kit_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
checks=$out/readback
corners="slow fast typ"
modes="func shift"
levels="mvr_link mvr_top"
openroad=(openroad -no_init -no_splash -threads "$threads" -exit)
sta=(sta -no_init -no_splash -threads "$threads" -exit)

say() {
    echo "handoff: $*"
}

stop() {
    say "FAIL $*"
    exit 1
}

build_of() {
    if [ "$1" = mvr_link ]; then echo "$link_build"; else echo "$top_build"; fi
}

# Set the flow's variables of one level for the sessions that follow
use_level() {
    export DESIGN=$1 THREADS=$threads HANDOFF_DIR=$out/$1 HANDOFF_CHECKS=$checks BUILD
    BUILD=$(build_of "$1")
    if [ "$1" = mvr_link ]; then
        export MACROS=$link_macros BLOCKS=
    else
        export MACROS=$top_macros BLOCKS=mvr_link BLOCK_BUILD_mvr_link=$out/mvr_link
    fi
}

# Run one session that writes views, and stop on its failure
session() {
    local log=$checks/$1.log
    shift
    say "$(basename "$log" .log)"
    if ! "$@" > "$log" 2>&1; then
        tail -n 20 "$log"
        stop "$(basename "$log" .log), see $log"
    fi
}

# Run one read-back in a shell of its own, note its result and go on
failures=0
readback() {
    local name=$1
    shift
    say "read back $name"
    if ("$@") > "$checks/$name.log" 2>&1; then
        echo PASS > "$checks/$name.result"
    else
        echo FAIL > "$checks/$name.result"
        failures=$((failures + 1))
        grep -E 'MISS|FAIL|Error|ERROR' "$checks/$name.log" | head -n 8
        say "read back $name FAILED, see $checks/$name.log"
    fi
}

read_def() {
    use_level "$1"
    CORNERS=typ "${openroad[@]}" scripts/handoff_def.tcl
}

# Read a block's abstract and timing views through setup.tcl, as the level that places it
read_abstract() {
    local block=$1 user=$2 user_netlist=$3
    use_level "$user"
    export BLOCKS=$block BLOCK_BUILD_$block=$out/$block CORNERS=$corners ABSTRACT_BLOCK=$block \
        ABSTRACT_NETLIST=$user_netlist ABSTRACT_DEF=$out/$block/$block.def
    if [ "$user" = mvr_chip ]; then
        export BUILD=$checks MACROS=
    fi
    "${openroad[@]}" scripts/handoff_abstract.tcl
}

# Time a netlist with the partition views that the top's sign-off read, so that its figures compare
read_timing() {
    use_level "$1"
    MODE=$2 CORNER=$3 BLOCK_VIEWS_mvr_link=$link_build "${sta[@]}" scripts/handoff_timing.tcl
}

# Show each read-back failing on a damaged copy of a good view, after the checks passed on the views
# themselves. The timing comparison gets a report made from its own figures, which must pass, and then
# the same report with one figure moved by 0.1 ns.
if [ "${1:-}" = --selftest ]; then
    [ -f "$out/manifest.json" ] || stop "no hand-off in $out: run make handoff first"
    trial=$out/selftest
    rm -rf "$trial"
    mkdir -p "$trial/good" "$trial/bad"
    wrong=0
    expect() {
        local wanted=$1 name=$2
        shift 2
        if ("$@") > "$trial/$name.log" 2>&1; then found=pass; else found=fail; fi
        if [ "$found" = "$wanted" ]; then
            say "selftest $name: $found, as it should"
        else
            say "selftest $name: $found, but it should $wanted, see $trial/$name.log"
            wrong=$((wrong + 1))
        fi
    }

    # A missing input stops the hand-off before it writes anything
    mkdir -p "$trial/link_build"
    for name in final.odb final.def final.gds final.spef final_slow.spef mvr_link_slow.lib mvr_link_fast.lib mvr_link_typ.lib; do
        ln -s "$(realpath "$link_build/$name")" "$trial/link_build/$name"
    done
    expect fail missing_input env HANDOFF_OUT="$trial/out" LINK_BUILD="$trial/link_build" scripts/handoff.sh

    # A worst slack 0.1 ns away from sign-off's
    logs=("$checks"/timing_mvr_link_*_*.log)
    "$python" - "$trial" "$(build_of mvr_link)/final.odb" "${logs[@]}" <<'PYTHON'
import hashlib, json, re, sys
trial, database, logs = sys.argv[1], sys.argv[2], sys.argv[3:]
names = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
figures = {}
for log in logs:
    for line in open(log):
        match = re.match(r"HANDOFF timing \S+ (\S+) (\S+) setup (\S+) hold (\S+)", line)
        if match:
            mode, corner, setup, hold = match.groups()
            figures[f"setup_slack_{mode}_{names[corner]}_ns"] = float(setup)
            figures[f"hold_slack_{mode}_{names[corner]}_ns"] = float(hold)
digest = hashlib.sha256(open(database, "rb").read()).hexdigest()
report = {"figures": figures, "inputs": {"build/mvr_link/final.odb": digest}}
json.dump(report, open(f"{trial}/good/report.json", "w"))
report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.1
json.dump(report, open(f"{trial}/bad/report.json", "w"))
PYTHON
    for kind in good bad; do
        expect "$([ $kind = good ] && echo pass || echo fail)" "timing_$kind" "$python" scripts/handoff_check.py timing \
            --design mvr_link --report-json "$trial/$kind/report.json" --read "$(build_of mvr_link)/final.odb" \
            --tolerance "$tolerance" --report "$trial/timing_$kind.txt" "${logs[@]}"
    done

    # A constraint that names no object
    cp -r "$out/mvr_link" "$trial/bad/mvr_link"
    echo "set_input_delay 1.0 -clock core_clk [get_ports no_such_port]" >> "$trial/bad/mvr_link/mvr_link_func.sdc"
    expect fail timing_session env DESIGN=mvr_link HANDOFF_DIR="$trial/bad/mvr_link" MODE=func CORNER=typ \
        MACROS="$link_macros" BLOCKS= "${sta[@]}" scripts/handoff_timing.tcl

    # A view written with the driving cell, compared with itself
    expect fail drive "$python" scripts/handoff_check.py drive --report "$trial/drive.txt" \
        --delivered "$checks/mvr_link_slow_with_drive.lib" --delivered-log "$checks/mvr_link_slow_with_drive_lib.log" \
        --driven "$checks/mvr_link_slow_with_drive.lib" --driven-log "$checks/mvr_link_slow_with_drive_lib.log"

    # A Liberty view that lost the link inputs' setup checks
    sed 's/timing_type : setup_rising/timing_type : combinational/' "$out/mvr_link/mvr_link_fast.lib" > "$trial/bad/mvr_link_fast.lib"
    expect fail arcs "$python" scripts/handoff_check.py arcs "$trial/bad/mvr_link_fast.lib"

    # A partition LEF without the pin wake_rx
    awk '/^  PIN wake_rx$/ {skip = 1} !skip {print} /^  END wake_rx$/ {skip = 0}' "$out/mvr_link/mvr_link.lef" \
        > "$trial/bad/mvr_link/mvr_link.lef"
    damaged_abstract() {
        cp "$out/mvr_top/mvr_top.v" "$trial/bad/mvr_top.v"
        out=$trial/bad
        read_abstract mvr_link mvr_top "$trial/bad/mvr_top.v"
    }
    expect fail abstract damaged_abstract

    # A GDS held to another level's die
    expect fail gds "$klayout_python" scripts/handoff_gds.py "$out/mvr_link/mvr_link.gds" "$out/mvr_top/mvr_top.def" mvr_link

    # A supply netlist with one cell's VDD on VSS
    sed '0,/\.VDD(VDD)/s//.VDD(VSS)/' "$out/mvr_link/mvr_link_supply.v" > "$trial/bad/mvr_link/mvr_link_supply.v"
    expect fail supply "$python" scripts/handoff_supply.py "$trial/bad/mvr_link/mvr_link_supply.v" mvr_link \
        "$checks/mvr_link_counts.txt" "$trial" "$kit_lef/sg13g2_stdcell.lef" \
        $(for macro in $link_macros; do echo "$sram_lef/$macro.lef"; done)

    # A DEF without one of its filler cells
    "$python" - "$out/mvr_link/mvr_link.def" "$trial/bad/mvr_link/mvr_link.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^    - FILLER.*\n", "", text, count=1, flags=re.M)
text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;", 1)
open(sys.argv[2], "w").write(text)
PYTHON
    damaged_def() {
        out=$trial/bad
        read_def mvr_link
    }
    expect fail def damaged_def

    # Pin tables that no longer match the layout
    sed '0,/^1     ``/s/^1     ``/1     ``x/' "$document" > "$trial/bad/integration.rst"
    expect fail pins "$python" scripts/handoff_pins.py "$out/mvr_top/mvr_top.def" "$out/mvr_link/mvr_link.def" \
        --check "$trial/bad/integration.rst"

    if [ "$wrong" -gt 0 ]; then
        stop "selftest: $wrong checks did not answer as they should"
    fi
    say "PASS selftest: every read-back fails on its damaged input"
    exit 0
fi

# Check the inputs of one make signoff run
missing=0
for level in $levels; do
    build=$(build_of "$level")
    for name in final.odb final.def final.gds final.spef final_slow.spef final_fast.spef; do
        if [ ! -s "$build/$name" ]; then
            say "missing input $build/$name"
            missing=1
        fi
    done
    if [ "$level" = mvr_top ]; then
        for corner in $corners; do
            if [ ! -s "$link_build/mvr_link_$corner.lib" ]; then
                say "missing input $link_build/mvr_link_$corner.lib"
                missing=1
            fi
        done
    fi
    if [ ! -f "$signoff_out/$level/report.json" ]; then
        say "no sign-off report $signoff_out/$level/report.json, so timing is read back without a comparison"
    fi
done
for tool in openroad sta yosys git; do
    command -v "$tool" > /dev/null || { say "missing tool $tool"; missing=1; }
done
"$klayout_python" -c "import klayout.db" 2> /dev/null || { say "missing the klayout module in $klayout_python"; missing=1; }
[ -f "$document" ] || { say "missing $document"; missing=1; }
[ "$missing" = 0 ] || stop "inputs missing"

rm -rf "$out"
mkdir -p "$checks" "$out/mvr_link" "$out/mvr_top"

# Build the views, the partition's first, because the top's views read them
for level in $levels; do
    build=$(build_of "$level")
    say "$level from $build"
    cp "$build/final.gds" "$out/$level/$level.gds"
    cp "$build/final.def" "$out/$level/$level.def"
    cp "$build/final_slow.spef" "$out/$level/${level}_slow.spef"
    cp "$build/final_fast.spef" "$out/$level/${level}_fast.spef"
    cp "$build/final.spef" "$out/$level/${level}_typ.spef"
    (
        use_level "$level"
        session "${level}_views" env CORNERS=typ "${openroad[@]}" scripts/handoff.tcl
        for mode in $modes; do
            session "${level}_${mode}_sdc" env CORNERS="$corners" MODE="$mode" "${openroad[@]}" scripts/handoff_sdc.tcl
        done
        for corner in $corners; do
            session "${level}_${corner}_lib" env CORNERS="$corner" "${openroad[@]}" scripts/handoff_liberty.tcl
        done
    ) || exit 1
done

# Write the partition's slow view once more with the driving cell, for the comparison below
(
    use_level mvr_link
    session mvr_link_slow_with_drive_lib env CORNERS=slow KEEP_DRIVE=1 KEEP_DRIVE_LIB="$checks/mvr_link_slow_with_drive.lib" \
        "${openroad[@]}" scripts/handoff_liberty.tcl
) || exit 1

# Read the layouts back
readback gds_mvr_link "$klayout_python" scripts/handoff_gds.py "$out/mvr_link/mvr_link.gds" "$out/mvr_link/mvr_link.def" \
    mvr_link $link_macros
readback gds_mvr_top "$klayout_python" scripts/handoff_gds.py "$out/mvr_top/mvr_top.gds" "$out/mvr_top/mvr_top.def" \
    mvr_top mvr_link $top_macros
for level in $levels; do
    readback "def_$level" read_def "$level"
done

# Read the supply netlists back against the LEF of every cell they hold
readback supply_mvr_link "$python" scripts/handoff_supply.py "$out/mvr_link/mvr_link_supply.v" mvr_link \
    "$checks/mvr_link_counts.txt" "$checks" "$kit_lef/sg13g2_stdcell.lef" \
    $(for macro in $link_macros; do echo "$sram_lef/$macro.lef"; done)
readback supply_mvr_top "$python" scripts/handoff_supply.py "$out/mvr_top/mvr_top_supply.v" mvr_top \
    "$checks/mvr_top_counts.txt" "$checks" "$kit_lef/sg13g2_stdcell.lef" "$out/mvr_link/mvr_link.lef" \
    $(for macro in $top_macros; do echo "$sram_lef/$macro.lef"; done)

# Read the partition's abstract and timing views as the top's flow does, and the top's as a chip would
readback abstract_mvr_link read_abstract mvr_link mvr_top "$out/mvr_top/mvr_top.v"
"$python" scripts/handoff_check.py wrapper "$out/mvr_top/mvr_top.v" mvr_top mvr_chip "$checks/mvr_chip.v" \
    || stop "chip wrapper"
readback abstract_mvr_top read_abstract mvr_top mvr_chip "$checks/mvr_chip.v"
readback arcs "$python" scripts/handoff_check.py arcs $(for level in $levels; do for corner in $corners; do \
    echo "$out/$level/${level}_$corner.lib"; done; done)
readback drive "$python" scripts/handoff_check.py drive --report "$checks/drive.txt" \
    --delivered "$out/mvr_link/mvr_link_slow.lib" --delivered-log "$checks/mvr_link_slow_lib.log" \
    --driven "$checks/mvr_link_slow_with_drive.lib" --driven-log "$checks/mvr_link_slow_with_drive_lib.log"

# Time the netlists with their parasitics and constraints, one mode and corner a session
for level in $levels; do
    logs=()
    for mode in $modes; do
        for corner in $corners; do
            name=timing_${level}_${mode}_$corner
            readback "$name" read_timing "$level" "$mode" "$corner"
            logs+=("$checks/$name.log")
        done
    done
    if [ -f "$signoff_out/$level/report.json" ]; then
        readback "timing_$level" "$python" scripts/handoff_check.py timing --design "$level" \
            --report-json "$signoff_out/$level/report.json" --read "$(build_of "$level")/final.odb" \
            $(if [ "$level" = mvr_top ]; then for corner in $corners; do echo "$link_build/mvr_link_$corner.lib"; done; fi) \
            --tolerance "$tolerance" --report "$checks/timing_$level.txt" "${logs[@]}"
    else
        echo "not compared: no sign-off report" > "$checks/timing_$level.result"
    fi
done

# Hold the pin tables of the integration notes to the DEF
readback pins "$python" scripts/handoff_pins.py "$out/mvr_top/mvr_top.def" "$out/mvr_link/mvr_link.def" \
    --output "$checks/pins.rst" --check "$document"

# Write the manifest with every result
"$python" scripts/handoff_check.py manifest --out "$out" --run "$run" --levels $levels \
    --sources "$link_build" "$top_build" --signoff "$signoff_out/mvr_link" "$signoff_out/mvr_top" \
    || stop "manifest"
for result in "$checks"/*.result; do
    printf "handoff: %-36s %s\n" "$(basename "$result" .result)" "$(cat "$result")"
done
if [ "$failures" -gt 0 ]; then
    stop "$failures read-backs failed, the views stand in $out"
fi
say "PASS every view of both levels is written and read back, in $out"
