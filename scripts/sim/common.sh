# Shared steps of the netlist simulations

export TMPDIR=${TMPDIR:-/tmp}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export PLATFORM_DIR=$platform
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${SIM_THREADS:-2}
passed=0
failed=0
started=$SECONDS

# count a result line of the script itself
pass() {
    passed=$((passed + 1))
    echo "PASS $*"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL $*"
}

# print the tally and leave with its status
finish() {
    echo "$name: $passed passed, $failed failed in $((SECONDS - started)) s"
    [ "$failed" -eq 0 ] && exit 0
    exit 1
}

# stop when a step cannot run at all
give_up() {
    fail "$*"
    finish
}

need_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || give_up "tools: $tool is not installed"
    done
}

need_file() {
    [ -f "$1" ] || give_up "inputs: no file $1"
}

# run one step under a time limit and keep its log; on failure step_problem says why
attempt() {
    local label=$1 limit=$2 log=$3
    shift 3
    local start=$SECONDS status
    echo "$label ..."
    if declare -F "$1" > /dev/null; then
        "$@" > "$log" 2>&1
    else
        timeout "$limit" "$@" > "$log" 2>&1
    fi
    status=$?
    if [ "$status" -eq 124 ]; then
        step_problem="timed out after $limit s"
    elif [ "$status" -ne 0 ]; then
        step_problem="exit status $status"
    else
        echo "$label done in $((SECONDS - start)) s"
    fi
    return $status
}

# run one step and stop when it fails, with the tail of its log
run_step() {
    local label=$1 log=$3
    if ! attempt "$@"; then
        grep -v "^\[WARNING" "$log" | tail -15 | sed 's/^/    /'
        give_up "$label: $step_problem"
    fi
}

# add up the PASS and FAIL lines of a log, and check that it ended with its own tally
count_results() {
    local log=$1 ending=$2 log_passed log_failed
    log_passed=$(grep -c "^PASS " "$log")
    log_failed=$(grep -c "^FAIL " "$log")
    grep "^PASS \|^FAIL " "$log"
    passed=$((passed + log_passed))
    failed=$((failed + log_failed))
    [ -z "$ending" ] || grep -q "$ending" "$log" || fail "$log did not finish"
}

# Yosys script that writes the kit's cells as Verilog from the slow Liberty, leaving out the flip-flops,
# latches and clock gates that cells.v models with delays
liberty_script() {
    local hand_made
    hand_made=$(grep -o "^module sg13g2_[a-z0-9_]*" scripts/sim/cells.v | sed 's/^module //' | tr '\n' ' ')
    echo "read_liberty -ignore_miss_func -ignore_miss_data_latch $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib;
        read_liberty -ignore_miss_func $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib;
        delete $hand_made; write_verilog -noattr $1"
}

# Copy the kit's cell models with 0.1 ns on every flip-flop and latch output. The kit's sequential
# primitives change at once, so without it a register behind a clock buffer takes its neighbour's new value.
kit_models() {
    sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
        -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$1"
    [ "$(grep -c 'buf #(0.1)' "$1")" -gt 20 ] || { echo "no flip-flop output found in the kit's models"; return 1; }
}
