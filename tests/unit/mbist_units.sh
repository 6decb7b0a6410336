#!/usr/bin/env bash
# MBIST, TAP and wrapper unit checks

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/mbist
cd "$root"
mkdir -p "$out"

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_models="$stdcell/verilog/sg13g2_stdcell.v $stdcell/verilog/sg13g2_udp.v"
sram_models="$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
typical=$stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mine="rtl/sync2.v rtl/reset_sync.v rtl/clock_gate.v rtl/clock_mux.v rtl/clock_buf.v rtl/clock_stagger.v rtl/mbist_collar.v rtl/sram_port.v rtl/mbist_ctrl.v rtl/jtag_tap.v"
failures=0

# lint every module; the kit models bring their own timescale
for top in sync2 reset_sync clock_gate clock_mux clock_buf clock_stagger mbist_collar sram_port mbist_ctrl jtag_tap; do
    for width in 9 8; do
        [ $width = 8 ] && [ $top != sram_port ] && [ $top != mbist_collar ] && continue
        parameter=""
        [ $top = sram_port ] || [ $top = mbist_collar ] && parameter="-GADDR_BITS=$width"
        echo "mbist_units: lint $top $parameter"
        if verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD +define+FUNCTIONAL $parameter --top-module $top $mine \
            $(for model in $cell_models $sram_models; do echo "-v $model"; done) 2>&1 \
            | grep -E '^%(Warning|Error)' | grep -v -e "$stdcell" -e "$sram"; then
            failures=$((failures + 1))
        fi
    done
done

# build and run each unit testbench
run_bench() {
    local bench=$1
    shift
    echo "mbist_units: simulate $bench"
    rm -rf "$out/$bench"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module $bench \
        -Mdir "$out/$bench" tests/unit/$bench.sv "$@" > "$out/$bench.build.log" 2>&1; then
        echo "mbist_units: $bench does not build, see $out/$bench.build.log"
        failures=$((failures + 1))
        return
    fi
    "$out/$bench/V$bench" > "$out/$bench.log" 2>&1
    grep -E '^FAIL|passed, ' "$out/$bench.log"
    if ! grep -q ' passed, 0 failed' "$out/$bench.log"; then
        failures=$((failures + 1))
    fi
}

run_bench jtag_tap_tb rtl/jtag_tap.v rtl/sync2.v
run_bench mbist_ctrl_tb rtl/mbist_ctrl.v rtl/mbist_collar.v rtl/sram_port.v rtl/sync2.v rtl/clock_gate.v $sram_models $cell_models
run_bench clock_wrappers_tb rtl/sync2.v rtl/reset_sync.v rtl/clock_gate.v rtl/clock_mux.v rtl/clock_buf.v rtl/clock_stagger.v $cell_models

# time the stagger steps at the fast and slow corners
echo "mbist_units: stagger delays"
yosys -q -p "read_liberty -lib $typical; read_slang rtl/clock_mux.v rtl/clock_stagger.v; hierarchy -top clock_stagger; proc; flatten; opt_clean; write_verilog -noattr $out/clock_stagger_netlist.v"
for corner in fast_1p32V_m40C slow_1p08V_125C; do
    if ! STAGGER_CORNER=$corner STAGGER_NETLIST=$out/clock_stagger_netlist.v \
        sta -no_init -exit tests/unit/clock_stagger_sta.tcl > "$out/clock_stagger_$corner.log" 2>&1; then
        failures=$((failures + 1))
    fi
    grep -E 'largest|FAIL|clock_stagger_sta' "$out/clock_stagger_$corner.log"
done

# count the cells of each unit alone
for unit in "mbist_ctrl:rtl/mbist_ctrl.v rtl/sync2.v:" "jtag_tap:rtl/jtag_tap.v rtl/sync2.v:" \
            "mbist_collar:rtl/mbist_collar.v:9" "mbist_collar:rtl/mbist_collar.v:8" \
            "sram_port:rtl/sram_port.v rtl/mbist_collar.v rtl/clock_gate.v:9" \
            "sram_port:rtl/sram_port.v rtl/mbist_collar.v rtl/clock_gate.v:8"; do
    IFS=: read -r top files width <<< "$unit"
    parameter=""
    [ -n "$width" ] && parameter="-G ADDR_BITS=$width"
    log=$out/synth_$top$width.log
    yosys -q -l "$log" -p "read_liberty -lib $typical
        read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
        read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
        read_slang $parameter $files
        synth -top $top -flatten
        dfflibmap -liberty $typical
        abc -liberty $typical
        opt_clean
        stat -liberty $typical" > /dev/null 2>&1 || failures=$((failures + 1))
    echo "mbist_units: $top $width $(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$' "$log" | tail -1 | awk '{print $1}') cells"
done

if [ $failures -ne 0 ]; then
    echo "mbist_units: FAILED ($failures)"
    exit 1
fi
echo "mbist_units: all passed"
