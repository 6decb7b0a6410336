#!/usr/bin/env bash
# Measurements of the targets that sign-off does not judge
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 DATABASE.odb [LAYOUT.gds]" >&2
    exit 2
fi
database=$1
layout=${2:-}
out=${MEASURE_OUT:-build/measure/run}
jobs=${MEASURE_JOBS:-2}
openroad=${MEASURE_OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# Each session runs one thread, and at most $jobs run at once
export MEASURE_DB=$database MEASURE_THREADS=1

sessions=(utilization hold_buffers shift_groups topmetal2)
[ -n "$layout" ] && sessions+=(topmetal2_gds)
[ -n "${MEASURE_DEF:-}" ] && sessions+=(signal_layers)
sessions+=(skew:slow skew:typ skew:fast)
for mode in func mbist shift capture; do
    for corner in slow typ fast; do
        sessions+=("clock_slew:$mode:$corner")
    done
done

# run one session, keep its log, and record its status and time
run_session() {
    local session=$1
    local script mode corner
    IFS=: read -r script mode corner <<< "$session"
    if [ "$script" = skew ]; then
        corner=$mode
        mode=func
    fi
    local log="$out/${session//:/_}.log"
    local start=$SECONDS
    if [ "$script" = topmetal2_gds ]; then
        "$python" scripts/measure/topmetal2_gds.py "$layout" > "$log" 2>&1
    elif [ "$script" = signal_layers ]; then
        "$python" scripts/measure/signal_layers.py "$MEASURE_DEF" > "$log" 2>&1
    else
        MEASURE_MODE=$mode MEASURE_CORNER=$corner "$openroad" -no_init -exit "scripts/measure/$script.tcl" > "$log" 2>&1
    fi
    local status=$?
    echo "$status $((SECONDS - start))" > "${log%.log}.status"

    # show the verdict, or the error of a session that gave none
    local line
    line=$(grep -E '^(PASS|FAIL|ERROR) ' "$log" | tail -1)
    if [ -z "$line" ]; then
        line="ERROR ${session//:/ }: $(grep -E '^(Error|\[ERROR)' "$log" | tail -1)"
    elif [ "$status" -ne 0 ] && [ "${line%% *}" = PASS ]; then
        line="ERROR ${session//:/ }: exit status $status after a pass"
    fi
    echo "$line ($((SECONDS - start)) s)"
}

echo "measure: ${#sessions[@]} sessions on $database${layout:+ and $layout}, $jobs at a time"
begin=$SECONDS
for session in "${sessions[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_session "$session" &
done
wait

# A target passes when every one of its sessions passed
passed=0
failed=0
declare -A target_status target_time
for session in "${sessions[@]}"; do
    target=${session%%:*}
    read -r status seconds < "$out/${session//:/_}.status" || status=1
    target_time[$target]=$(( ${target_time[$target]:-0} + ${seconds:-0} ))
    if [ "$status" -ne 0 ]; then
        target_status[$target]=failed
    elif [ -z "${target_status[$target]:-}" ]; then
        target_status[$target]=passed
    fi
done
echo "measure: results by target"
for target in utilization hold_buffers shift_groups topmetal2 topmetal2_gds signal_layers skew clock_slew; do
    [ -n "${target_status[$target]:-}" ] || continue
    printf "  %-14s %-6s %4d s\n" "$target" "${target_status[$target]}" "${target_time[$target]}"
    if [ "${target_status[$target]}" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
[ -z "$layout" ] && echo "measure: no GDS given, TopMetal2 measured on the database only"
echo "measure: done in $((SECONDS - begin)) s, logs in $out"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
