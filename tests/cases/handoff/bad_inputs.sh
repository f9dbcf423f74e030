#!/bin/sh
# ============================================================================
# bad_inputs.sh
# Broken copies of the top's hand-off set
# ============================================================================
# Usage: bad_inputs.sh HANDOFF_DIR OUTPUT_DIR

set -eu
handoff=$1
output=$2
top=$handoff/hillas_top
for file in hillas_top.v hillas_top_slow.spef hillas_top_func_slow.sdc; do
    test -f "$top/$file" || { echo "BAD INPUT missing $top/$file"; exit 1; }
done
mkdir -p "$output"

# Set of links to the real views, one folder a case
link_set() {
    rm -rf "$output/$1"
    mkdir -p "$output/$1/hillas_top"
    ln -s "$(cd "$handoff/hillas_tile" && pwd)" "$output/$1/hillas_tile"
    for file in "$top"/*; do
        ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$output/$1/hillas_top/"
    done
}

# Reference pin renamed to a register that does not exist
sed -e '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
    "$top/hillas_top_func_slow.sdc" > "$output/hillas_top_func_slow_bad.sdc"
if cmp -s "$top/hillas_top_func_slow.sdc" "$output/hillas_top_func_slow_bad.sdc"; then
    echo "BAD INPUT no reference pin to rename"
    exit 1
fi
echo "BAD INPUT sdc: $(grep -c no_such_register "$output/hillas_top_func_slow_bad.sdc") delay with a missing reference pin"

# Slow parasitics without their first net
link_set spef
rm "$output/spef/hillas_top/hillas_top_slow.spef"
awk 'dropped == 0 && /^\*D_NET/ { dropping = 1; name = $2 }
     dropping { if (/^\*END/) { dropping = 0; dropped = 1 }; next }
     { print }
     END { if (!dropped) exit 1; print "BAD INPUT spef: net " name " left out" > "/dev/stderr" }' \
    "$top/hillas_top_slow.spef" > "$output/spef/hillas_top/hillas_top_slow.spef"

# Set without the top's netlist
link_set missing
rm "$output/missing/hillas_top/hillas_top.v"
echo "BAD INPUT missing: no hillas_top.v"
