#!/usr/bin/env bash
# Scan shift and capture simulation of the netlist
set -u
cd "$(dirname "$0")/../.."
name=shift
source scripts/sim/common.sh
db=${SIM_DB:-build/flow/3_3_placed.odb}
out=${SIM_OUT:-build/sims/shift}

echo "shift: database $db, results in $out"
need_tools openroad yosys iverilog vvp timeout
need_file "$db"
rm -rf "$out"
mkdir -p "$out"

# trace the chains and time the clock network
if ! attempt "trace chains" 1200 "$out/trace.log" \
        env SIM_DB="$db" SIM_DIR="$out" openroad -no_init -threads "$threads" -exit scripts/sim/scan_trace.tcl; then
    grep -v "^\[WARNING\|^PASS \|^FAIL " "$out/trace.log" | tail -5 | sed 's/^/    /'
    count_results "$out/trace.log" ""
    give_up "trace chains: $step_problem"
fi
grep "^netlist\|^stagger\|^timing\|^chain\|^scan trace" "$out/trace.log"
count_results "$out/trace.log" "^scan trace:"

# build one model for the zero-delay and the slow-corner runs
run_step "cell models" 300 "$out/models.log" yosys -p "$(liberty_script "$out/liberty_cells.v")"
run_step "icarus build" 900 "$out/build.log" \
    iverilog -g2012 -o "$out/shift_tb.vvp" -s shift_tb -I"$out" -Iscripts/sim \
    scripts/sim/sim_pkg.sv scripts/sim/cells.v "$out/liberty_cells.v" "$out/timed_cells.v" \
    scripts/sim/sram_blackbox.v "$out/netlist.v" scripts/sim/shift_tb.sv

# zero-delay run first, which writes the reference capture
run_step "zero-delay run" 1800 "$out/zero_delay.log" vvp -n "$out/shift_tb.vvp" +capture_file="$out/capture.txt"
count_results "$out/zero_delay.log" "^shift_tb:"
run_step "slow-corner run" 3600 "$out/slow.log" vvp -n "$out/shift_tb.vvp" +timed +capture_file="$out/capture.txt"
grep "stagger mux\|capture differs\| reset at " "$out/slow.log" | head -10
grep "^chain [0-9]*: head" "$out/slow.log"
count_results "$out/slow.log" "^shift_tb:"
finish
