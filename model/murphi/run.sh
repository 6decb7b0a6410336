#!/usr/bin/env bash
# Murphi models of the trace sequencer
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="${1:-$root/build/seq/murphi}"
threads="${MODEL_THREADS:-2}"
limit="${MODEL_SECONDS:-300}"
mkdir -p "$out"

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL: $tool not found (apt-get install rumur gcc)"
        exit 1
    fi
done

passed=0
failed=0

# Check one configuration: name, model, expected outcome (pass or fail), then
# sed expressions that set its constants.
check() {
    local name="$1" model="$2" expect="$3"
    shift 3
    local source="$out/$name.m"
    cp "$here/$model" "$source"
    for expression in "$@"; do
        sed -i -e "$expression" "$source"
    done

    echo "model $name: generating"
    rumur --deadlock-detection stuck --threads "$threads" --counterexample-trace diff \
        "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    echo "model $name: checking"
    local status=0
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    local states
    states="$(grep -E '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tr -s ' \t' ' ' || true)"

    if [ "$status" -eq 124 ]; then
        echo "model $name: FAIL, over $limit s"
        failed=$((failed + 1))
    elif grep -q "No error found" "$out/$name.log"; then
        if [ "$expect" = pass ]; then
            echo "model $name: pass,$states"
            passed=$((passed + 1))
        else
            echo "model $name: FAIL, no counterexample where one is expected"
            failed=$((failed + 1))
        fi
    elif grep -q "error(s) found" "$out/$name.log"; then
        local reason
        reason="$(grep -m1 -A2 'error trace for the error' "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//' || true)"
        if [ "$expect" = fail ]; then
            echo "model $name: counterexample as expected ($reason)"
            passed=$((passed + 1))
        else
            echo "model $name: FAIL ($reason), trace in $out/$name.log"
            failed=$((failed + 1))
        fi
    else
        echo "model $name: FAIL, no verdict (exit $status), see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Messages between servo, link, SPI, MBIST and the update
check messages trace_seq_messages.m pass
check messages_no_frame_flag trace_seq_messages.m fail 's/^  FRAME_FLAG : true;/  FRAME_FLAG : false;/'
check messages_load_before_spi trace_seq_messages.m fail 's/^  SPI_BEFORE_LOAD : true;/  SPI_BEFORE_LOAD : false;/'
check messages_spi_under_mbist trace_seq_messages.m fail 's/^  BIST_DROPS_SPI : true;/  BIST_DROPS_SPI : false;/'

# Update pipeline at each lane count
check pipeline_6 trace_seq_pipeline.m pass 's/^  LANES : .*/  LANES : 6;/' 's/^  N : .*/  N : 3;/'
check pipeline_3 trace_seq_pipeline.m pass 's/^  LANES : .*/  LANES : 3;/' 's/^  N : .*/  N : 3;/'
check pipeline_12 trace_seq_pipeline.m pass 's/^  LANES : .*/  LANES : 12;/' 's/^  N : .*/  N : 5;/'
check pipeline_6_depth_7 trace_seq_pipeline.m fail 's/^  LANES : .*/  LANES : 6;/' 's/^  DEPTH : .*/  DEPTH : 7;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
