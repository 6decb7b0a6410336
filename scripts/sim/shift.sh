#!/usr/bin/env bash
# Scan shift and capture simulation of the netlist
set -u
cd "$(dirname "$0")/../.."
name=shift
source scripts/sim/common.sh
db=${SIM_DB:-build/flow/3_3_placed.odb}
out=${SIM_OUT:-build/sims/shift}

# The flow writes the routed database's slow-corner parasitics beside it, extracted as sign-off extracts them.
# A placed database has none, so its wires are estimated from placement.
if [ -z "${SIM_SPEF+set}" ]; then
    case "$db" in
        */6_final.odb) SIM_SPEF=${db%.odb}_slow.spef ;;
        *) SIM_SPEF= ;;
    esac
fi

echo "shift: database $db, parasitics ${SIM_SPEF:-estimated from placement}, results in $out"
need_tools openroad yosys iverilog vvp timeout
need_file "$db"
[ -z "$SIM_SPEF" ] || need_file "$SIM_SPEF"
rm -rf "$out"
mkdir -p "$out"

# trace the chains and time every cell
if ! attempt "trace chains" 1200 "$out/trace.log" env SIM_DB="$db" SIM_DIR="$out" SIM_SPEF="$SIM_SPEF" \
        openroad -no_init -threads "$threads" -exit scripts/sim/scan_trace.tcl; then
    grep -v "^\[WARNING\|^PASS \|^FAIL " "$out/trace.log" | tail -5 | sed 's/^/    /'
    count_results "$out/trace.log" ""
    give_up "trace chains: $step_problem"
fi
grep "^netlist\|^stagger\|^timing\|^capture\|^chain\|^scan trace" "$out/trace.log"
count_results "$out/trace.log" "^scan trace:"

# Build the zero-delay model, which leaves out the specify paths, and the slow-corner one
run_step "cell models" 300 "$out/models.log" yosys -p "$(liberty_script "$out/liberty_cells.v")"
sources=(scripts/sim/sim_pkg.sv scripts/sim/cells.v "$out/liberty_cells.v" "$out/timed_cells.v"
    scripts/sim/sram_blackbox.v "$out/netlist.v" scripts/sim/shift_tb.sv)
run_step "icarus zero-delay build" 900 "$out/build_zero.log" \
    iverilog -g2012 -o "$out/shift_zero.vvp" -s shift_tb -I"$out" -Iscripts/sim "${sources[@]}"
run_step "icarus slow-corner build" 900 "$out/build_slow.log" \
    iverilog -g2012 -gspecify -DSIM_TIMED -o "$out/shift_slow.vvp" -s shift_tb -I"$out" -Iscripts/sim "${sources[@]}"

# Run the three simulations side by side: the slow-corner shift run checks the chains, and the slow-corner and
# zero-delay capture runs write their responses. The zero-delay run also counts the scan flip-flops whose D
# changes at a capture edge.
runs=()
start_run() {
    local log=$1 model=$2
    shift 2
    timeout 2400 vvp -n "$out/shift_$model.vvp" "$@" > "$log" 2>&1 &
    runs+=($!)
}

finish_run() {
    local label=$1 pid=$2 log=$3 status
    wait "$pid"
    status=$?
    if [ "$status" -ne 0 ]; then
        grep -v "^\[WARNING" "$log" | tail -15 | sed 's/^/    /'
        fail "$label: $([ "$status" -eq 124 ] && echo "timed out after 2400 s" || echo "exit status $status")"
        return 1
    fi
    echo "$label done in $((SECONDS - runs_start)) s"
    count_results "$log" "^shift_tb: .* passed, [0-9]* failed"
}

echo "slow-corner shift, slow-corner capture and zero-delay capture runs ..."
runs_start=$SECONDS
start_run "$out/slow_shift.log" slow +shift
start_run "$out/slow_capture.log" slow +response_file="$out/capture_slow.txt"
start_run "$out/zero_delay.log" zero +response_file="$out/capture_zero.txt" +quiet_file="$out/quiet.txt"
trap 'kill "${runs[@]}" 2> /dev/null' EXIT
finish_run "zero-delay capture run" "${runs[2]}" "$out/zero_delay.log" && captured=1 || captured=0
grep "^data changes: [0-9]* scan flip-flops cannot" "$out/zero_delay.log"
finish_run "slow-corner capture run" "${runs[1]}" "$out/slow_capture.log" || captured=0
finish_run "slow-corner shift run" "${runs[0]}" "$out/slow_shift.log"
trap - EXIT
grep "stagger mux\| reset at " "$out/slow_shift.log" "$out/slow_capture.log" | head -10
grep "^chain [0-9]*: head" "$out/slow_shift.log"
[ "$captured" -eq 1 ] || give_up "capture: no responses to compare"

# Compare the responses bit by bit, naming the first flip-flops that differ. Response 1 is the serial pattern,
# in which the falling-edge heads are not unloaded (z), and each capture edge of a parallel pattern gives one
# more.
echo "capture compare ..."
awk '
    FILENAME == ARGV[1] {
        if ($2 != "latch") name[flops++] = $5
        next
    }
    FILENAME == ARGV[2] {
        expected[FNR] = $0
        responses = FNR
        next
    }
    {
        compared = FNR
        if (length($0) != flops || length(expected[FNR]) != flops) {
            broken++
            next
        }
        for (bit = 1; bit <= flops; bit++) {
            want = substr(expected[FNR], bit, 1)
            got = substr($0, bit, 1)
            if (want == "z") continue
            bits++
            if (want == "x" && got == "x") unknown++
            if (got != want) {
                if (differ < 5) {
                    printf "capture differs at %s in response %d: %s, zero-delay %s\n", name[bit - 1], FNR, got, want
                }
                differ++
                if (!(bit in differing)) registers++
                differing[bit] = 1
            }
        }
    }
    END {
        ok = responses > 0 && compared == responses && broken == 0 && differ == 0
        printf "%s capture: %d of %d bits in %d responses differ from the zero-delay run on %d registers, %d unknown in both%s\n",
            ok ? "PASS" : "FAIL", differ, bits, compared, registers, unknown,
            broken ? ", " broken " responses of the wrong length" : compared != responses ? ", " compared " of " responses " responses" : ""
    }
' "$out/chains.txt" "$out/capture_zero.txt" "$out/capture_slow.txt" > "$out/compare.log" 2>&1
grep "^capture differs" "$out/compare.log"
count_results "$out/compare.log" "capture:"
finish
