#!/usr/bin/env bash
# Sign-off of the routed chip and every check of the project's own, side by side
set -u
cd "$(dirname "$0")/.."
: "${CONFIG:?}" "${FLOW_OUT:?}" "${SIGNOFF_OUT:?}" "${SIGNOFF_THREADS:?}" "${SHIFT_THREADS:?}"
logs=${SIGNOFF_LOGS:-build/signoff_logs}
mkdir -p "$logs"
rm -f "$logs"/*.status

# run one part, keep its log, and record its exit status
part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: $name started"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status" > "$logs/$name.status"
    echo "signoff: $name ended with status $status after $((SECONDS - start)) s"
}

# The measurements read sign-off's own parasitics, so they follow the main run. With RECORD=1 the main run
# writes its figures to runs/signoff.csv. With RELEASE=1 a run at the release bars follows too: it compares its
# figures with the record, and signoff writes no record in a release run, so it starts once the main run has
# written runs/signoff.csv. With RELEASE=1 alone it compares with the committed record and starts at once.
parts=(signoff ir_update measure signoff_shift ir_shift handoff scan_def sims)
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
release_run() {
    part release signoff run "$CONFIG" -j "${RELEASE_THREADS:-6}" --release --out "${SIGNOFF_OUT}_release"
}
main_run() {
    part signoff signoff run "$CONFIG" -j "$SIGNOFF_THREADS" "${record[@]}" --out "$SIGNOFF_OUT"
    [ "${RELEASE:-0}" = 1 ] && [ "${RECORD:-0}" = 1 ] && release_run &
    part ir_update python3 scripts/measure/ir_summary.py "$SIGNOFF_OUT"
    part measure make --no-print-directory -f Makefile measure MEASURE_DB="$FLOW_OUT/6_final.odb" \
        MEASURE_GDS="$FLOW_OUT/6_final.gds" MEASURE_DEF="$FLOW_OUT/6_final.def" MEASURE_SPEF_DIR="$SIGNOFF_OUT/parasitics"
    wait
}
views() {
    part handoff make --no-print-directory -f Makefile handoff
    part scan_def make --no-print-directory -f Makefile scan-def SCAN_DB="$FLOW_OUT/6_final.odb"
    part sims make -k --no-print-directory -f Makefile sims SIM_DB="$FLOW_OUT/6_final.odb"
}
if [ "${RELEASE:-0}" = 1 ]; then
    parts+=(release)
    [ "${RECORD:-0}" = 1 ] || release_run &
fi
main_run &
shift_run() {
    part signoff_shift signoff run "$CONFIG" -j "$SHIFT_THREADS" --only power,ir -D "workload=+test=shift +scan_through" \
        -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns --out "${SIGNOFF_OUT}_shift"
    part ir_shift python3 scripts/measure/ir_summary.py "${SIGNOFF_OUT}_shift"
}
shift_run &
views &
wait

# Every part must have run and passed
failed=0
for name in "${parts[@]}"; do
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    verdict=$(grep -h "^SIGNOFF \|^[0-9]* passed" "$logs/$name.log" 2>/dev/null | tail -1)
    printf "signoff: %-14s %-8s %s\n" "$name" "$([ "$status" = 0 ] && echo passed || echo "failed ($status)")" "$verdict"
    [ "$status" = 0 ] || failed=1
done
[ "$failed" -eq 0 ] && echo "signoff: every part passed" || echo "signoff: some part failed"
exit "$failed"
