#!/bin/sh
# ============================================================================
# run_tile.sh
# Builds and runs the tile testbench at six or three lanes
# ============================================================================
set -e
lanes=${1:-6}
out=build/tile_rtl/unit_lanes$lanes
mkdir -p "$out"

# Other lane counts build from copies beside an edited sizes file, so that
# every include resolves to it
folder=rtl
if [ "$lanes" != 6 ]; then
    folder=$out
    sed "s/LANES        = 6;/LANES        = $lanes;/" rtl/hillas_defs.vh > "$folder/hillas_defs.vh"
fi
sources=""
for name in tile window charge pipe_multiplier line_buffer cut serializer survivor_queue moments chain_link clock_gate; do
    if [ "$folder" != rtl ]; then
        cp "rtl/hillas_$name.v" "$folder/"
    fi
    sources="$sources $folder/hillas_$name.v"
done

tests="mixed carry"
for test in $tests; do
    python3 tb/unit/tile_cases.py build/tile_rtl/$test "${2:-1}" $test
done
iverilog -g2012 -o "$out/tile_tb.vvp" -I "$folder" -s hillas_tile_unit_tb \
    tb/unit/hillas_tile_unit_tb.sv $sources \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
: > "$out/run.log"
for test in $tests; do
    vvp -n "$out/tile_tb.vvp" +test=$test | tee -a "$out/run.log"
done
test "$(grep -c '^BENCH PASS' "$out/run.log")" -eq 2 && ! grep -q "BENCH FAIL" "$out/run.log"
