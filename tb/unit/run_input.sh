#!/usr/bin/env bash
# ============================================================================
# run_input.sh
# Build and run the input side unit bench
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/top_rtl/unit}"
seeds="${SEEDS:-1 2 3}"
rtl_dir="${RTL_DIR:-$root/rtl}"
defs="${DEFS_DIR:-$rtl_dir}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

rtl=(
    "$rtl_dir/hillas_reset_sync.v"
    "$rtl_dir/hillas_reset_sync_assert.v"
    "$rtl_dir/hillas_framer.v"
    "$rtl_dir/hillas_feeder.v"
    "$rtl_dir/hillas_sram.v"
)

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -I"$defs" -I"$root/rtl" -DFUNCTIONAL \
    --Mdir "$build/obj" -o input_unit_tb --top-module hillas_input_unit_tb \
    "$root/tb/unit/hillas_input_unit_tb.sv" "${rtl[@]}" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

status=0
for seed in $seeds; do
    log="$build/run_seed$seed.log"
    "$build/obj/input_unit_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
    if grep -q "BENCH PASS" "$log"; then
        echo "seed $seed: PASS"
    else
        echo "seed $seed: FAIL"
        grep -m 20 -E "ERROR|FAIL" "$log" || tail -n 20 "$log"
        status=1
    fi
done
exit $status
