#!/usr/bin/env bash
# MBIST of all 14 memories on the netlist through the JTAG pins
set -u
cd "$(dirname "$0")/../.."
name=mbist
source scripts/sim/common.sh
db=${SIM_DB:-build/flow/3_3_placed.odb}
out=${SIM_OUT:-build/sims/mbist}
sram_core=${SIM_SRAM_CORE:-$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v}
expect_fail=${SIM_EXPECT_FAIL:-0000}

echo "mbist: database $db, memory core model $sram_core, results in $out"
need_tools openroad iverilog vvp timeout
need_file "$db"
need_file "$sram_core"
rm -rf "$out"
mkdir -p "$out"

run_step "netlist" 600 "$out/netlist.log" \
    env SIM_DB="$db" SIM_DIR="$out" openroad -no_init -threads "$threads" -exit scripts/sim/netlist.tcl
grep "^netlist" "$out/netlist.log"

# kit models, the macros' functional view and the core model
run_step "cell models" 60 "$out/models.log" kit_models "$out/stdcell_models.v"
run_step "icarus build" 900 "$out/build.log" \
    iverilog -g2012 -DFUNCTIONAL -o "$out/mbist_tb.vvp" -s mbist_tb -I"$out" -Iscripts/sim \
    "$out/stdcell_models.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram_core" \
    "$out/netlist.v" scripts/sim/mbist_tb.sv

run_step "mbist run" 3600 "$out/run.log" vvp -n "$out/mbist_tb.vvp" +expect_fail="$expect_fail"
grep "^mbist_tb: expecting\|^MBIST started\|^status\|^sram_stuck" "$out/run.log" | tail -4
count_results "$out/run.log" "^mbist_tb:"
finish
