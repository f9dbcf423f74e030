#!/usr/bin/env bash
# ============================================================================
# run_top_smoke.sh
# Build and run the top smoke bench
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/top_rtl/smoke}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

iverilog -g2012 -DFUNCTIONAL -I"$root/rtl" -s hillas_top_smoke_tb -o "$build/smoke.vvp" \
    "$root/tb/unit/hillas_top_smoke_tb.sv" "$root"/rtl/hillas_*.v \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }

status=0
for test in shower stall pairs; do
    vvp -n "$build/smoke.vvp" +test=$test > "$build/$test.log" 2>&1 || true
    grep -m 20 -E "ERROR|CAPABILITY|records|MEASURE|BENCH" "$build/$test.log" || true
    grep -q "^BENCH PASS $test" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log" || status=1
done
exit $status
