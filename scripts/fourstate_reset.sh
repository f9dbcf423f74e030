#!/bin/bash
# ============================================================================
# fourstate_reset.sh
# Four-state Icarus check of control outputs after reset
# ============================================================================
# Usage: scripts/fourstate_reset.sh [--bad]
# --bad never asserts the resets, so the check must fail.

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/fourstate}
CYCLES=${CYCLES:-400}
TIME_LIMIT=${TIME_LIMIT:-300}
MODE=pass
if [ "${1:-}" = "--bad" ]; then
    MODE=bad
fi
mkdir -p "$BUILD_DIR"
LOG=$BUILD_DIR/fourstate_$MODE.log

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

# Kit models
LIBS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
MODELS="$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in $MODELS; do
    [ -f "$model" ] || fail "missing model $model"
done

# RTL of the top
RTL=$(python3 -c "import json; print(' '.join(json.load(open('designs/hillas_top.json'))['files']))") \
    || fail "cannot read designs/hillas_top.json"

# Compile
# The cell models' edge-sensitive ifnone paths draw a "sorry" from Icarus and
# are dropped, which is harmless because the run has no delays.
iverilog -g2005 -DFUNCTIONAL -Irtl -s fourstate_tb -o "$BUILD_DIR/fourstate_$MODE.vvp" \
    $MODELS $RTL tb/fourstate_tb.v > "$BUILD_DIR/fourstate_${MODE}_compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$BUILD_DIR/fourstate_${MODE}_compile.log" | head -20; fail "compile failed"; }

# Simulate
PLUSARGS="+cycles=$CYCLES"
if [ "$MODE" = bad ]; then
    PLUSARGS="$PLUSARGS +no_reset"
fi
timeout "$TIME_LIMIT" vvp -n "$BUILD_DIR/fourstate_$MODE.vvp" $PLUSARGS > "$LOG" 2>&1
status=$?
grep -E "^(UNKNOWN|FOURSTATE)" "$LOG" | head -12
if [ $status -eq 124 ]; then
    fail "time-out after $TIME_LIMIT s"
fi
if [ $status -ne 0 ]; then
    fail "vvp exited with status $status"
fi
if grep -q "^FOURSTATE FAIL" "$LOG" || ! grep -q "^FOURSTATE PASS" "$LOG"; then
    fail "a control output is unknown after reset (see $LOG)"
fi
echo "FOURSTATE PASS ($MODE mode, $CYCLES cycles)"
