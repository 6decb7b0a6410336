#!/usr/bin/env bash
# Unit benches of the RTL
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
cd "$root"
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v"
threads=${UNIT_THREADS:-2}
passed=0
failed=0

# build and run each bench against the RTL as a library
for bench in tests/unit/*_tb.sv; do
    top=$(basename "$bench" .sv)
    echo "unit: $top"
    rm -rf "$out/$top"
    if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
        -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module "$top" -Mdir "$out/$top" "$bench" \
        $(for file in rtl/*.v $models; do echo "-v $file"; done) > "$out/$top.build.log" 2>&1; then
        echo "unit: $top FAILED to build, see $out/$top.build.log"
        failed=$((failed + 1))
        continue
    fi
    timeout 300 "$out/$top/V$top" > "$out/$top.log" 2>&1
    summary=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$out/$top.log" | tail -1)
    if echo "$summary" | grep -qE ' passed, 0 failed'; then
        echo "unit: $top $summary"
        passed=$((passed + 1))
    else
        echo "unit: $top FAILED ($summary), see $out/$top.log"
        failed=$((failed + 1))
    fi
done

echo "unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
