#!/bin/bash
# ============================================================================
# scan_flush.sh
# Scan shift simulation through every chain
# ============================================================================
# Usage: scripts/scan_flush.sh tile|top [--bad]
# --bad swaps two scan connections in a copy of the netlist, so the check
# must fail.

set -u
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1

LEVEL=${1:?usage: scan_flush.sh tile|top [--bad]}
MODE=pass
if [ "${2:-}" = "--bad" ]; then
    MODE=bad
fi
FLOW_BUILD=${FLOW_BUILD:-build/flow}
SCAN_BUILD=${SCAN_BUILD:-build/scan}
MARGIN=${MARGIN:-256}
HOLD=${HOLD:-16}
# The top's flush took 614 to 689 s beside its sign-off, and over 900 s
# once a release check ran beside them as well: the limit allows for that.
TIME_LIMIT=${TIME_LIMIT:-1800}
WORK=$SCAN_BUILD/${LEVEL}_$MODE
LOG=$WORK/scan_flush.log
rm -rf "$WORK"
mkdir -p "$WORK"

fail() {
    echo "SCAN FAIL: $*" | tee -a "$LOG"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
TILE_NETLIST=$FLOW_BUILD/hillas_tile/6_final.v
TOP_NETLIST=$FLOW_BUILD/hillas_top/6_final.v
case $LEVEL in
    tile) DESIGN=hillas_tile; NETLISTS="$TILE_NETLIST"; BLOCKS="" ;;
    top)  DESIGN=hillas_top;  NETLISTS="$TILE_NETLIST $TOP_NETLIST"; BLOCKS="--block hillas_tile=$WORK/hillas_tile.v" ;;
    *)    fail "unknown level $LEVEL" ;;
esac

# Filler cells have no pins and only slow down elaboration.
for netlist in $NETLISTS; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    name=$(basename "$(dirname "$netlist")")
    grep -v -E '^ *sg13g2_(fill|decap)_[0-9]+ ' "$netlist" > "$WORK/$name.v" || fail "cannot copy $netlist"
done
NETLIST=$WORK/$DESIGN.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Flop and latch outputs get a 100 ps delay in a run-time copy of the kit's
# models. With zero delays a flop behind a deeper clock tree samples its
# neighbour's new Q and the chain loses bits.
LIBS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CELLS=$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MODELS="$WORK/sg13g2_stdcell_qdelay.v
        $LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
[ -f "$CELLS" ] || fail "missing model $CELLS"
sed -e 's/^\(\s*\)buf (Q\(_N\)\?, int_fwire_IQ\(N\)\?);/\1buf #0.1 (Q\2, int_fwire_IQ\3);/' \
    "$CELLS" > "$WORK/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c 'buf #0.1' "$WORK/sg13g2_stdcell_qdelay.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in $CELLS"
for model in $MODELS; do
    [ -f "$model" ] || fail "missing model $model"
done

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
start=$(date +%s)
python3 scripts/scan_chains.py trace --netlist "$NETLIST" --top $DESIGN $BLOCKS \
    --output "$WORK/trace.json" --harness "$WORK/scan_flush_dut.vh" | tee -a "$LOG"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "trace of $NETLIST failed"

if [ "$MODE" = bad ]; then
    python3 scripts/scan_break.py --netlist "$NETLIST" --trace "$WORK/trace.json" \
        --output "$WORK/${DESIGN}_broken.v" | tee -a "$LOG"
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot break $NETLIST"
    NETLIST=$WORK/${DESIGN}_broken.v
    python3 scripts/scan_chains.py trace --netlist "$NETLIST" --top $DESIGN $BLOCKS \
        --output "$WORK/trace.json" --harness "$WORK/scan_flush_dut.vh" | tee -a "$LOG"
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "trace of $NETLIST failed"
fi

longest=$(python3 -c "import json; print(max(c['length'] for c in json.load(open('$WORK/trace.json'))['chains']))")
CYCLES=$((longest + MARGIN))

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------
SOURCES="$NETLIST"
if [ $LEVEL = top ]; then
    SOURCES="$WORK/hillas_tile.v $NETLIST"
fi
# The cell models' edge-sensitive ifnone paths draw a "sorry" from Icarus and
# are dropped, which is harmless because the run has no path delays.
iverilog -g2005 -I"$WORK" -s scan_flush_tb -o "$WORK/scan_flush.vvp" \
    $MODELS $SOURCES scripts/scan_flush_tb.v > "$WORK/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$WORK/compile.log" | head -20; fail "compile failed"; }

timeout "$TIME_LIMIT" vvp -n "$WORK/scan_flush.vvp" +cycles=$CYCLES +hold=$HOLD > "$WORK/shift.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -q "^SHIFT DONE" "$WORK/shift.log" || fail "shift log is incomplete"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
python3 scripts/scan_chains.py check --trace "$WORK/trace.json" --log "$WORK/shift.log" \
    --margin "$MARGIN" | tee -a "$LOG"
status=${PIPESTATUS[0]}
echo "SCAN $DESIGN $MODE: $CYCLES cycles in $(( $(date +%s) - start )) s" | tee -a "$LOG"
exit $status
