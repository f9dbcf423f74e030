#!/bin/sh
# ============================================================================
# run_solve.sh
# Builds and runs the solve unit testbench
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/solve_rtl}
SEED=${SEED:-1}
RANDOM_VECTORS=${RANDOM_VECTORS:-2000}
mkdir -p "$BUILD"

python3 "$ROOT/tb/unit/gen_solve_vectors.py" --output "$BUILD/solve_vectors.hex" \
    --cordic-output "$BUILD/cordic_vectors.hex" --random "$RANDOM_VECTORS" --seed "$SEED"

verilator --binary -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module hillas_solve_unit_tb -Mdir "$BUILD/obj" -o solve_unit_tb \
    "$ROOT/tb/unit/hillas_solve_unit_tb.sv" \
    "$ROOT/rtl/hillas_solve.v" "$ROOT/rtl/hillas_multiplier.v" "$ROOT/rtl/hillas_divider.v" \
    "$ROOT/rtl/hillas_sqrt.v" "$ROOT/rtl/hillas_cordic.v" > "$BUILD/build.log" 2>&1 || {
    cat "$BUILD/build.log"
    exit 1
}

"$BUILD/obj/solve_unit_tb" +vectors="$BUILD/solve_vectors.hex" +count="$BUILD/solve_vectors.hex.count" \
    +angles="$BUILD/cordic_vectors.hex" +angle_count="$BUILD/cordic_vectors.hex.count" +seed="$SEED" | tee "$BUILD/run.log"
grep -q "^BENCH PASS" "$BUILD/run.log"
