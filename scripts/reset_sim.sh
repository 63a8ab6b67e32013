#!/usr/bin/env bash
# Reset simulations

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BUILD:-build}/reset_sim

# Control signals that must be known from the release of the resets on. The
# benches print one line for each, and every name here must appear once. The
# link bench watches the link side's crossing registers without reset (the
# acknowledge, the Gray pointers and the ready toggle) from the first cycle
# in which the core side runs, because the first flush after release clears
# them.
link_control="wr_valid wr_first wr_last wr_good cfg_pending cfg_valid cfg_last cfg_good crop_ack wake_rx"
link_internal="flush_reset_flag flush_acknowledge flushing flush_request core_go write_gray start_gray
    end_gray held_toggle read_gray frame_gray taken_toggle"
top_control="pix_line_valid pix_frame_valid"
top_internal="wr_valid[3:0] wr_first[3:0] wr_last[3:0] wr_good[3:0] wr_credit[3:0] cfg_pending[3:0]
    cfg_take[3:0] cfg_valid[3:0] cfg_last[3:0] cfg_good[3:0] crop_req[3:0] crop_ack[3:0] wake_rx[3:0]
    gate_enable[9:0] settings_toggle frame_toggle frame_start frame_pending flush_request write_flush
    pixel_write_gray pixel_read_gray fifo_running"

# Data outputs are reported but decide nothing.
link_data="wr_data wr_index cfg_data"
top_data="pix_data wr_data wr_index cfg_data"

# Self-test cases: level, patch in tests/cases/reset, signal that must go unknown
selftest_cases="link:link_no_reset.patch:wr_valid
top:top_no_reset.patch:crop_req[3:0]
top:top_toggle_no_clear.patch:settings_toggle"

# Reset sweep: each variant builds the top with the RTL's synchroniser or with
# the late-capture model, and runs from one random start state per seed.
sweep_short="rtl:1 late:2"
sweep_long="rtl:1 rtl:2 rtl:3 late:4 late:5 late:6"

# Power-up runs, one random start state per seed: the top with the clocks of
# links 0 and 1 started late, to the first good window
# frame of every link (to the first output frame with windows in the long
# sweep), and the link variant's 32 partitions on inputs A and B.
power_top_short=$(seq 1 32)
power_top_long=$(seq 1 32)
power_link_short="1 2"
power_link_long=$(seq 1 8)

# Sweep self-test cases: variant, patch in tests/cases/reset, run, seeds, and
# the words that an error of the failing runs must contain
sweep_selftest_cases="late:sweep_pointer_reset.patch:short:1:write_pointer
link:link_flush_no_wait.patch:power:1_2:before_the_first_container"

fail() {
    echo "reset_sim: $*"
    echo "RESET SIM FAIL"
    exit 1
}

# find the tools and the kit's simulation models
prepare() {
    command -v iverilog > /dev/null || fail "iverilog not found"
    command -v vvp > /dev/null || fail "vvp not found"
    version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
    [ "${version:-0}" -ge 13 ] || fail "$(command -v iverilog) is not Icarus 13 or newer"
    [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sram_models="$srams/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram_models; do
        [ -f "$file" ] || fail "missing kit model $file"
    done

    # The memory arrays must start unknown, so no model may load them.
    if grep -l -E '^\s*initial|\$readmem' $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; then
        fail "an SRAM model initialises its array"
    fi
    mkdir -p "$out" || fail "cannot create $out"
    echo "reset_sim: $(iverilog -V 2>&1 | head -1), kit models from $PDK_ROOT, work in $out"
}

# Icarus cannot read the cells' specify blocks, so copy every cell that the
# RTL uses without them and connect the delayed pins to the real ones.
cell_models() {
    local rtl=$1 target=$2 cell
    echo '`timescale 1ns/10ps' > "$target"
    for cell in $(grep -ho 'sg13g2_[a-z0-9_]*' "$rtl"/*/*.v | sort -u); do
        grep -q "^module $cell " "$cells/sg13g2_stdcell.v" || fail "no kit model for $cell"
        awk -v cell="$cell" '
            $0 ~ "^module " cell " " { keep = 1 }
            keep && /^[ \t]*specify/ { skip = 1 }
            keep && !skip && !/^[ \t]*wire delayed_/ { gsub(/delayed_/, ""); print }
            keep && /endspecify/ { skip = 0 }
            keep && /^endmodule/ { keep = 0 }
        ' "$cells/sg13g2_stdcell.v" >> "$target"
    done
}

# Run one level on one RTL tree. Returns 0 when clean, 1 when a checked
# signal is unknown, 2 when the simulation cannot be judged.
run_level() {
    local level=$1 rtl=$2 work=$3
    local bench sources control internal data log name status
    case $level in
        link)
            sources="$rtl/common/*.v $rtl/link/*.v"
            control=$link_control
            internal=$link_internal
            data=$link_data
            ;;
        top)
            sources="$rtl/common/*.v $rtl/link/*.v $rtl/top/*.v"
            control=$top_control
            internal=$top_internal
            data=$top_data
            ;;
    esac
    bench=mvr_${level}_reset_tb
    mkdir -p "$work"
    cell_models "$rtl" "$work/cells.v"

    echo "reset_sim $level: compiling $rtl"
    # shellcheck disable=SC2086
    if ! iverilog -g2012 -DFUNCTIONAL -s $bench -o "$work/$level.vvp" \
        tb/reset/$bench.v tb/reset/mvr_reset_watch.v $sources "$work/cells.v" \
        "$cells/sg13g2_udp.v" $sram_models > "$work/compile.log" 2>&1; then
        tail -20 "$work/compile.log"
        echo "reset_sim $level: compile failed"
        return 2
    fi

    echo "reset_sim $level: simulating"
    log=$work/sim.log
    if ! vvp -n "$work/$level.vvp" > "$log" 2>&1; then
        tail -20 "$log"
        echo "reset_sim $level: simulation crashed"
        return 2
    fi
    grep "^reset_sim $level:" "$log"
    if ! grep -q "^reset_sim $level: finished" "$log"; then
        tail -20 "$log"
        echo "reset_sim $level: simulation did not finish"
        return 2
    fi

    # judge every listed signal by its own line
    local outputs=0 inner=0 unknown="" data_unknown="" broken="" group names lines
    for group in control internal data; do
        case $group in
            control) names=$control ;;
            internal) names=$internal ;;
            data) names=$data ;;
        esac
        for name in $names; do
            lines=$(awk -v g="$group" -v n="$name" '$1 == g && $2 == n' "$log")
            if [ "$(printf '%s\n' "$lines" | grep -c .)" -ne 1 ]; then
                broken="$broken $group:$name"
                continue
            fi
            status=$(echo "$lines" | awk '{print $3}')
            printf '  %-8s %-18s %s\n' "$group" "$name" "$(echo "$lines" | cut -d' ' -f3-)"
            case $status in
                clean)
                    [ "$group" = control ] && outputs=$((outputs + 1))
                    [ "$group" = internal ] && inner=$((inner + 1))
                    ;;
                UNKNOWN)
                    if [ "$group" = data ]; then
                        data_unknown="$data_unknown $name"
                    else
                        unknown="$unknown $name"
                    fi
                    ;;
                *)
                    broken="$broken $group:$name"
                    ;;
            esac
        done
    done

    # refuse a watch line that the lists above do not name
    local listed printed
    listed=$(echo $control $internal $data | wc -w)
    printed=$(awk '$1 == "control" || $1 == "internal" || $1 == "data"' "$log" | wc -l)
    [ "$listed" -eq "$printed" ] || broken="$broken (the bench prints $printed watch lines for $listed names)"

    # require the top to reach the active lines of its first output frame
    if [ "$level" = top ]; then
        local active
        active=$(awk '$1 == "activity" && $2 == "pix_line_valid" {print $5}' "$log")
        echo "reset_sim top: pix_line_valid high in ${active:-no} samples"
        [ "${active:-0}" -gt 0 ] 2> /dev/null || broken="$broken activity:pix_line_valid"
    fi

    [ -z "$data_unknown" ] || echo "reset_sim $level: data unknown after reset, for information:$data_unknown"
    if [ -n "$broken" ]; then
        echo "reset_sim $level: no usable line for$broken"
        return 2
    fi
    if [ -n "$unknown" ]; then
        echo "reset_sim $level: unknown after reset:$unknown"
        return 1
    fi
    if [ "$outputs" -eq 0 ]; then
        echo "reset_sim $level: no control output checked"
        return 2
    fi
    if [ "$level" = link ]; then
        echo "reset_sim $level: $outputs control outputs and $inner internal signals known from the release on, the link side's crossing registers from the first flush"
    else
        echo "reset_sim $level: $outputs control outputs and $inner internal signals known from the release on"
    fi
    return 0
}

# Apply each patch to a copy of the RTL. The check must fail on the copy,
# and must name the signal that the patch leaves without a reset.
selftest() {
    local entry level patch expect copy result named failed=0
    for entry in $selftest_cases; do
        IFS=: read -r level patch expect <<< "$entry"
        copy=$out/selftest/${patch%.patch}
        echo "reset_sim selftest: $patch on $level, expecting $expect to go unknown"
        rm -rf "$copy"
        mkdir -p "$copy"
        cp -r rtl "$copy/rtl" || fail "cannot copy the RTL"
        if ! patch -s -p1 -d "$copy" < "tests/cases/reset/$patch"; then
            echo "reset_sim selftest: $patch does not apply"
            failed=1
            continue
        fi
        run_level "$level" "$copy/rtl" "$copy/work" | tee "$copy/run.log"
        result=${PIPESTATUS[0]}
        named=$(sed -n "s/^reset_sim $level: unknown after reset://p" "$copy/run.log")
        if [ "$result" -eq 1 ] && [[ " $named " == *" $expect "* ]]; then
            echo "reset_sim selftest: $patch caught, $expect went unknown"
        else
            echo "reset_sim selftest: $patch NOT caught as expected"
            failed=1
        fi
    done
    return $failed
}

# find Verilator and the kit's SRAM models for the sweep
prepare_sweep() {
    command -v verilator > /dev/null || fail "verilator not found"
    [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
    srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sweep_models="$srams/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for file in $sweep_models; do
        [ -f "$file" ] || fail "missing kit model $file"
    done
    jobs=${JOBS:-3}
    mkdir -p "$out" || fail "cannot create $out"
    echo "reset_sweep: $(verilator --version), kit models from $PDK_ROOT, $jobs jobs, work in $out"
}

# Build the sweep bench on one RTL tree. The late variant replaces the RTL's
# synchroniser with the late-capture model, and the link variant builds the
# partition's power-up bench.
build_sweep() {
    local rtl=$1 variant=$2 work=$3 sync top sources
    sync=$rtl/common/mvr_sync2.v
    [ "$variant" = late ] && sync=$root/tb/reset/mvr_sync2_late.v
    top=mvr_reset_sweep_tb
    sources="$root/tb/scan/sg13g2_slgcp_1.v $root/tb/reset/sg13g2_mux2_2.v $rtl/top/*.v
        $root/tb/top/mvr_link_source.sv $root/tb/top/mvr_display_check.sv
        $root/tb/reset/mvr_crossing_monitor.sv $root/tb/reset/mvr_reset_sweep_tb.sv"
    if [ "$variant" = link ]; then
        top=mvr_link_power_tb
        sources="$root/tb/top/mvr_link_source.sv $root/tb/reset/mvr_link_power_tb.sv"
    fi
    mkdir -p "$work"
    echo "reset_sweep $variant: building on $rtl"
    # shellcheck disable=SC2046,SC2086
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        --output-groups "$jobs" --output-split-cfuncs 1000 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$work/obj" --top-module $top -o bench -I"$root/tb/top" $sweep_models \
        $(ls "$rtl"/common/*.v | grep -v '/mvr_sync2\.v$') "$sync" "$rtl"/link/*.v $sources > "$work/build.log" 2>&1; then
        grep -m 5 "%Error" "$work/build.log"
        echo "reset_sweep $variant: build failed (see $work/build.log)"
        return 2
    fi
    echo "reset_sweep $variant: built"
}

# Run one seed. Returns 0 on SWEEP PASS, 1 on SWEEP FAIL, 2 with no verdict.
run_sweep() {
    local work=$1 variant=$2 seed=$3 run=$4 log extra="" prefix
    log=$work/${run}_seed_$seed.log
    prefix="reset_sweep $variant $run seed $seed: "
    [ "$variant" = late ] && extra=+late_capture
    # shellcheck disable=SC2086
    "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +sweep="$run" $extra > "$log" 2>&1
    if ! grep -qE "^SWEEP (PASS|FAIL)" "$log"; then
        tail -5 "$log"
        echo "${prefix}no verdict (see $log)"
        return 2
    fi
    case $run in
        short | long)
            grep -E "^(reset sweep|output frame start|display|link FIFO)" "$log" | sed "s/^/$prefix/"
            ;;
        *)
            grep -E "^(power-up:|display)" "$log" | sed "s/^/$prefix/"
            ;;
    esac
    grep -E "^ERROR|^monitor .* [1-9][0-9]* faults" "$log" | head -10 | sed "s/^/$prefix/"
    grep -E "^SWEEP (PASS|FAIL)" "$log" | sed "s/^/$prefix/"
    grep -q "^SWEEP PASS" "$log"
}

# Start one run in the background once fewer than JOBS are running
start_run() {
    local variant=$1 seed=$2 run=$3 summary
    summary=$out/$variant/${run}_seed_$seed.summary
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    run_sweep "$out/$variant" "$variant" "$seed" "$run" > "$summary" 2>&1 &
    pids="$pids $!:$summary"
}

# Collect the runs in the order they were started, and count the failures
collect_runs() {
    local entry pid summary
    failures=0
    for entry in $pids; do
        IFS=: read -r pid summary <<< "$entry"
        wait "$pid" || failures=$((failures + 1))
        cat "$summary"
    done
    pids=""
}

# Build each variant once, then run its seeds, JOBS at a time
sweep() {
    local length=$1 plan power_top power_link top_run entry variant seed failed=0 started
    case $length in
        short)
            plan=$sweep_short
            power_top=$power_top_short
            power_link=$power_link_short
            top_run=power
            ;;
        long)
            plan=$sweep_long
            power_top=$power_top_long
            power_link=$power_link_long
            top_run=power-long
            ;;
        *) fail "unknown sweep length $length (short or long)" ;;
    esac
    started=$(date +%s)
    for variant in rtl late link; do
        build_sweep "$root/rtl" "$variant" "$out/$variant" || return 2
    done

    echo "reset_sweep: running the $length sweep on $(echo $plan | wc -w) start states"
    pids=""
    for entry in $plan; do
        IFS=: read -r variant seed <<< "$entry"
        start_run "$variant" "$seed" "$length"
    done
    collect_runs
    [ "$failures" -eq 0 ] || failed=1

    echo "reset_sweep: running the top's $top_run run on $(echo $power_top | wc -w) start states"
    for seed in $power_top; do
        start_run rtl "$seed" "$top_run"
    done
    collect_runs
    echo "reset_sweep: the top's $top_run run failed on $failures of $(echo $power_top | wc -w) start states"
    [ "$failures" -eq 0 ] || failed=1

    echo "reset_sweep: running the partition's power-up bench on $(echo $power_link | wc -w) seeds"
    for seed in $power_link; do
        start_run link "$seed" power
    done
    collect_runs
    echo "reset_sweep: the partition's power-up bench failed on $failures of $(echo $power_link | wc -w) seeds"
    [ "$failures" -eq 0 ] || failed=1

    echo "reset_sweep: $length sweep took $(( $(date +%s) - started )) s"
    return $failed
}

# Apply each patch to a copy of the RTL and run the variant's seeds on it.
# Some run must fail with an error that contains the expected words, and
# every run must reach a verdict.
sweep_selftest() {
    local entry variant patch run seeds expect copy failed=0 result caught broken
    for entry in $sweep_selftest_cases; do
        IFS=: read -r variant patch run seeds expect <<< "$entry"
        copy=$out/selftest/${patch%.patch}
        echo "reset_sweep selftest: $patch, $run run of the $variant variant, expecting an error on '${expect//_/ }'"
        rm -rf "$copy"
        mkdir -p "$copy"
        cp -r rtl "$copy/rtl" || fail "cannot copy the RTL"
        if ! patch -s -p1 -d "$copy" < "tests/cases/reset/$patch"; then
            echo "reset_sweep selftest: $patch does not apply"
            failed=1
            continue
        fi
        if ! build_sweep "$copy/rtl" "$variant" "$copy/$variant"; then
            failed=1
            continue
        fi
        caught=0
        broken=0
        for seed in ${seeds//_/ }; do
            run_sweep "$copy/$variant" "$variant" "$seed" "$run" > "$copy/$variant/${run}_seed_$seed.summary"
            result=$?
            [ "$result" -eq 2 ] && broken=1
            if [ "$result" -eq 1 ] && grep -q "^ERROR .*${expect//_/ }" "$copy/$variant/${run}_seed_$seed.log"; then
                caught=$((caught + 1))
                grep -m 3 "^ERROR .*${expect//_/ }" "$copy/$variant/${run}_seed_$seed.log" \
                    | sed "s/^/reset_sweep selftest: seed $seed: /"
            fi
        done
        if [ "$caught" -gt 0 ] && [ "$broken" -eq 0 ]; then
            echo "reset_sweep selftest: $patch caught on $caught of $(echo ${seeds//_/ } | wc -w) seeds"
        else
            echo "reset_sweep selftest: $patch NOT caught as expected"
            failed=1
        fi
    done
    return $failed
}

case ${1:-} in
    --sweep)
        out=${BUILD:-build}/reset_sweep
        prepare_sweep
        if sweep "${2:-short}"; then
            echo "RESET SWEEP PASS"
            exit 0
        fi
        echo "RESET SWEEP FAIL"
        exit 1
        ;;
    --sweep-selftest)
        out=${BUILD:-build}/reset_sweep
        prepare_sweep
        if sweep_selftest; then
            echo "RESET SWEEP PASS"
            exit 0
        fi
        echo "RESET SWEEP FAIL"
        exit 1
        ;;
esac

prepare
case ${1:-} in
    "")
        levels="link top"
        ;;
    link | top)
        levels=$1
        ;;
    --selftest)
        if selftest; then
            echo "RESET SIM PASS"
            exit 0
        fi
        fail "self-test failed"
        ;;
    *)
        echo "usage: scripts/reset_sim.sh [link | top | --selftest | --sweep [short | long] | --sweep-selftest]"
        fail "unknown argument $1"
        ;;
esac

failed=0
for level in $levels; do
    run_level "$level" "$root/rtl" "$out/$level"
    result=$?
    [ "$result" -eq 0 ] || failed=1
done
[ "$failed" -eq 0 ] || fail "a level failed"
echo "RESET SIM PASS"
