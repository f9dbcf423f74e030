#!/usr/bin/env bash
# ============================================================================
# run_regport.sh
# Lint and run the register port unit bench
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/regport_rtl}"
seeds="${SEEDS:-1 2 3 4}"
iterations="${ITERATIONS:-3000}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

rtl_dir="${RTL_DIR:-$root/rtl}"
rtl=(
    "$rtl_dir/hillas_sync.v"
    "$rtl_dir/hillas_reset_sync.v"
    "$rtl_dir/hillas_reset_sync_assert.v"
    "$rtl_dir/hillas_regport_cfg.v"
    "$rtl_dir/hillas_regport_core.v"
    "$rtl_dir/hillas_regfile.v"
    "$rtl_dir/hillas_sram.v"
)

# Lint, one module at a time
# The shared definitions file declares more sizes than any one module uses.
cat > "$build/lint.vlt" <<VLT
\`verilator_config
lint_off -rule UNUSEDPARAM -file "*/hillas_defs.vh"
lint_off -file "$sram/*"
VLT
for module in ${LINT_MODULES-hillas_reset_sync hillas_reset_sync_assert hillas_regport_cfg hillas_regport_core hillas_regfile hillas_sram}; do
    verilator --lint-only -Wall -I"$rtl_dir" -DFUNCTIONAL "$build/lint.vlt" "${rtl[@]}" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        --top-module "$module"
done
[ -n "${LINT_MODULES-x}" ] && echo "LINT PASS"

# Bench
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -I"$rtl_dir" -DFUNCTIONAL \
    --Mdir "$build/obj" -o regport_unit_tb --top-module hillas_regport_unit_tb \
    "$root/tb/unit/hillas_regport_unit_tb.sv" "${rtl[@]}" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

status=0
for seed in $seeds; do
    log="$build/run_seed$seed.log"
    "$build/obj/regport_unit_tb" +seed="$seed" +iterations="$iterations" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
    if grep -q "BENCH PASS" "$log"; then
        echo "seed $seed: PASS"
    else
        echo "seed $seed: FAIL"
        grep -m 20 -E "ERROR|FAIL" "$log" || tail -n 20 "$log"
        status=1
    fi
done
exit $status
