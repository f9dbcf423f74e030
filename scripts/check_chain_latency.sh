#!/bin/bash
# ============================================================================
# check_chain_latency.sh
# Moment chain latency simulation of the top
# ============================================================================
# Usage: scripts/check_chain_latency.sh [--bad]
# --bad holds the same run to a limit of 6 cycles, so the check must fail.

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/chain_latency}
LIMIT=${LIMIT:-8}
TIME_LIMIT=${TIME_LIMIT:-600}
MODE=pass
if [ "${1:-}" = "--bad" ]; then
    MODE=bad
    LIMIT=6
fi
mkdir -p "$BUILD_DIR"
LOG=$BUILD_DIR/chain_latency_$MODE.log

fail() {
    echo "CHAIN_LATENCY FAIL: $*"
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
CAL=tests/cases/workload.cal.hex
[ -f "$CAL" ] || fail "missing case file $CAL"

# RTL of the top
RTL=$(python3 -c "import json; print(' '.join(json.load(open('designs/hillas_top.json'))['files']))") \
    || fail "cannot read designs/hillas_top.json"

# Compile
# Each mode compiles to files of its own, so that both modes can run side by
# side in one build folder.
# The cell models' edge-sensitive ifnone paths draw a "sorry" from Icarus and
# are dropped, which is harmless because the run has no delays.
iverilog -g2005 -DFUNCTIONAL -Irtl -s chain_latency_tb -o "$BUILD_DIR/chain_latency_$MODE.vvp" \
    $MODELS $RTL tb/chain_latency_tb.v > "$BUILD_DIR/chain_latency_${MODE}_compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$BUILD_DIR/chain_latency_${MODE}_compile.log" | head -20; fail "compile failed"; }

# Simulate
timeout "$TIME_LIMIT" vvp -n "$BUILD_DIR/chain_latency_$MODE.vvp" +limit="$LIMIT" +cal="$CAL" > "$LOG" 2>&1
status=$?
grep -E "^(INDEX|ERROR|FIGURE)" "$LOG" | head -20
if [ $status -eq 124 ]; then
    fail "time-out after $TIME_LIMIT s"
fi
if [ $status -ne 0 ]; then
    fail "vvp exited with status $status"
fi
result=$(grep -E "^CHAIN_LATENCY (PASS|FAIL)" "$LOG" | tail -1)
if [ -z "$result" ]; then
    fail "no result line in $LOG"
fi
echo "$result ($MODE mode)"
case "$result" in
    "CHAIN_LATENCY PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
