#!/bin/sh
# ============================================================================
# run_collector.sh
# Builds and runs the collector and output buffer testbench
# ============================================================================
set -e
out=build/out_rtl/unit_collector
mkdir -p "$out"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

# The SRAM model is functional only, and the cell library's timing checks
# are not read
iverilog -g2012 -DFUNCTIONAL -o "$out/collector_tb.vvp" -s hillas_collector_tb \
    tb/unit/hillas_collector_tb.sv \
    rtl/hillas_collector_stage.v rtl/hillas_outbuf.v rtl/hillas_sram.v rtl/hillas_clock_gate.v \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" 2> "$out/build.log" \
    || { cat "$out/build.log"; exit 1; }

: > "$out/run.log"
vvp -n "$out/collector_tb.vvp" +test=flat | tee -a "$out/run.log"
vvp -n "$out/collector_tb.vvp" +test=halves | tee -a "$out/run.log"
for seed in 1 2 3 4 5 6 7 8; do
    vvp -n "$out/collector_tb.vvp" +test=random +seed=$seed | tee -a "$out/run.log"
done
test "$(grep -c '^BENCH PASS' "$out/run.log")" -eq 10 && ! grep -q "BENCH FAIL" "$out/run.log"
