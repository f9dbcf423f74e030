#!/usr/bin/env bash
# ============================================================================
# run_pairs_search.sh
# Most entries held in each own queue over the search family of dense pairs
# ============================================================================
# DEPTHS="d0 d1 d2 d3 d4 d5" builds the top with those own-queue depths in a
# copy of the RTL (default 48 each, deeper than any need, so the figures are
# the queues' needs). PARTS simulations run side by side. Every pair must
# run at 640 cycles an event; the summary gives the most entries held.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/top_rtl/pairs_search}"
depths=(${DEPTHS:-48 48 48 48 48 48})
parts="${PARTS:-8}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
python="${PYTHON_EXE:-python3}"

rm -rf "$build"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.v "$root"/rtl/*.vh "$build/rtl/"
test "$(grep -c '\.OWN_DEPTH (' "$build/rtl/hillas_top.v")" -eq 6 || { echo "SEARCH FAIL: six OWN_DEPTH settings expected"; exit 1; }
for k in 0 1 2 3 4 5; do
    # The k-th setting in the file is stage k's
    awk -v k=$k -v d=${depths[$k]} '/\.OWN_DEPTH \(/ { if (n++ == k) sub(/\.OWN_DEPTH \([0-9]+\)/, ".OWN_DEPTH (" d ")") } { print }' \
        "$build/rtl/hillas_top.v" > "$build/rtl/top.tmp" && mv "$build/rtl/top.tmp" "$build/rtl/hillas_top.v"
done

pids=()
for part in $(seq 0 $((parts - 1))); do
    "$python" "$root/tb/unit/pairs_search.py" "$root/tb/unit/hillas_top_smoke_tb.sv" "$build" "$part" "$parts"
    (
        iverilog -g2012 -DFUNCTIONAL -I"$build/rtl" -s hillas_top_smoke_tb -s pairs_monitor -o "$build/part_$part.vvp" \
            "$build/bench_$part.sv" "$build/monitor.v" "$build"/rtl/hillas_*.v \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            > "$build/compile_$part.log" 2>&1
        vvp -n "$build/part_$part.vvp" +test=pairs > "$build/part_$part.log" 2>&1
    ) &
    pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || true; done

"$python" - "$build" "$parts" <<'PY'
import re, sys
build, parts = sys.argv[1], int(sys.argv[2])
status, rows = 0, []
for part in range(parts):
    pairs = [tuple(map(int, l.split())) for l in open("%s/pairs_%d.txt" % (build, part))]
    log = open("%s/part_%d.log" % (build, part)).read()
    if "BENCH PASS pairs" not in log:
        print("SEARCH part %d: the bench did not pass" % part)
        status = 1
    seen = 0
    for line in log.splitlines():
        if line.startswith("PAIRMAX"):
            v = list(map(int, re.findall(r"\d+", line)))
            rows.append((pairs[v[0]], v[1:7], v[7:13]))
            seen += 1
    if seen != len(pairs):
        print("SEARCH part %d: %d of %d pairs reported" % (part, seen, len(pairs)))
        status = 1
own = [max(r[1][k] for r in rows) for k in range(6)] if rows else []
tile = [max(r[2][k] for r in rows) for k in range(6)] if rows else []
print("SEARCH pairs %d" % len(rows))
print("SEARCH most own-queue entries, stages 0 to 5: %s" % " ".join(map(str, own)))
print("SEARCH most survivor-queue entries, tiles 0 to 5: %s" % " ".join(map(str, tile)))
for k in range(6):
    if rows:
        worst = max(rows, key=lambda r: r[1][k])
        print("SEARCH stage %d worst pair {A mode, a0, last, full rows, B mode, B last} %s" % (k, worst[0]))
print("SEARCH %s" % ("PASS" if status == 0 and rows else "FAIL"))
sys.exit(status if rows else 1)
PY
