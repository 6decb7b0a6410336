#!/usr/bin/env bash
# Four-state reset simulation of the netlist
set -u
cd "$(dirname "$0")/../.."
name=reset
source scripts/sim/common.sh
db=${SIM_DB:-build/flow/3_3_placed.odb}
out=${SIM_OUT:-build/sims/reset}

echo "reset: database $db, results in $out"
need_tools openroad iverilog vvp timeout
need_file "$db"
rm -rf "$out"
mkdir -p "$out"

run_step "netlist" 600 "$out/netlist.log" \
    env SIM_DB="$db" SIM_DIR="$out" openroad -no_init -threads "$threads" -exit scripts/sim/netlist.tcl
grep "^netlist" "$out/netlist.log"
grep -q ENABLE_spi_miso "$out/pads.svh" && grep -q ENABLE_tdo "$out/pads.svh" || give_up "netlist: no tri-state pad on spi_miso or tdo"

# kit models with their unknown handling, memories left unknown
run_step "cell models" 60 "$out/models.log" kit_models "$out/stdcell_models.v"
run_step "icarus build" 900 "$out/build.log" \
    iverilog -g2012 -DFUNCTIONAL -o "$out/reset_tb.vvp" -s reset_tb -I"$out" -Iscripts/sim \
    "$out/stdcell_models.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/netlist.v" scripts/sim/reset_tb.sv

run_step "reset run" 1800 "$out/run.log" vvp -n "$out/reset_tb.vvp"
count_results "$out/run.log" "^reset_tb:"
finish
