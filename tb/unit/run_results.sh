#!/bin/sh
# ============================================================================
# run_results.sh
# Builds and runs the sums register and record stream testbench
# ============================================================================
set -e
out=build/out_rtl/unit_results
mkdir -p "$out"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

iverilog -g2012 -o "$out/results_tb.vvp" -s hillas_results_tb \
    tb/unit/hillas_results_tb.sv \
    rtl/hillas_results.v rtl/hillas_solve.v rtl/hillas_multiplier.v rtl/hillas_divider.v \
    rtl/hillas_sqrt.v rtl/hillas_cordic.v rtl/hillas_clock_gate.v \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" 2> "$out/build.log" \
    || { cat "$out/build.log"; exit 1; }

: > "$out/run.log"
for seed in 1 2 3 4; do
    vvp -n "$out/results_tb.vvp" +seed=$seed | tee -a "$out/run.log"
    vvp -n "$out/results_tb.vvp" +seed=$seed +stall | tee -a "$out/run.log"
done
test "$(grep -c '^BENCH PASS' "$out/run.log")" -eq 8 && ! grep -q "BENCH FAIL" "$out/run.log"
