#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Reads the report of the strict antenna deck and judges it
# ============================================================================
# Usage: antenna_strict.py REPORT.lyrdb LOG
#
# The strict deck is the kit's antenna deck with two changes, made by
# scripts/antenna_strict.mk at build time: a diffusion (a driver or a diode)
# protects a gate only from the layer whose metal joins it, and the metal of
# a layer counts only while no diffusion is joined. The kit's own deck counts
# a driver that only a higher metal joins, for every layer, and so passes
# gates that the stricter count shows. The deck also measures the wires and
# gates inside the tiles and SRAMs, which the router's check does not see.
#
# Each reported gate is named by its cell and polygon and given its worst
# cumulative ratio. A gate stands when its ratio is at most 1.1 times the
# rule's limit: the notes on closing of the sign-off command (signoff help
# closing, section ihp-sg13g2), which give this copy of the deck, say that a
# ratio up to 220 against the limit of 200 may stand with it. Each standing
# gate is still listed. Any other reported item fails the check, as does a
# report or log that cannot be read whole.

import re
import sys
import xml.etree.ElementTree as ET

# Cumulative value that each category is judged on, and the rule's limit
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}
STAND = 1.1


def fail(message):
    print(f"ANTENNA_STRICT FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_strict.py REPORT.lyrdb LOG")
    report, log = sys.argv[1], sys.argv[2]
    try:
        log_text = open(log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"log not readable: {error}")
    # The deck's last rule must have run, and no error may stand in the log.
    if "Executing rule Ant.i" not in log_text:
        fail(f"deck did not reach its last rule (Ant.i) in {log}")
    for line in log_text.splitlines():
        if re.search(r"\bERROR\b|Error:|RuntimeError", line):
            fail(f"error in the deck's log: {line.strip()}")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report not readable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("report has no categories or no items section")
    names = [c.findtext("name") for c in categories.iter("category") if c.findtext("name")]
    if not any(n.startswith("Ant.b_") for n in names):
        fail("report lists no Ant.b category, so the deck did not run its metal rules")

    gates = {}
    other = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        props = {}
        for v in values:
            m = re.match(r"\[#(\w+)\] float: (\S+)", v)
            if m:
                props[m.group(1)] = float(m.group(2))
        rule, _, layer = category.partition("_")
        key = METAL_SUMS.get(layer) if rule == "Ant.b" else VIA_SUMS.get(layer) if rule == "Ant.d" else None
        if key is None or polygon is None or key not in props:
            other.append(f"{category} in {cell}")
            continue
        limit = LIMITS[rule]
        ratio = props[key]
        name = (cell, polygon)
        worst = gates.get(name)
        if worst is None or ratio / limit > worst[0] / worst[2]:
            gates[name] = (ratio, category, limit)

    failing = {n: g for n, g in gates.items() if g[0] > STAND * g[2]}
    standing = {n: g for n, g in gates.items() if g[0] <= STAND * g[2]}
    order = sorted(gates.items(), key=lambda kv: -kv[1][0] / kv[1][2])
    for (cell, polygon), (ratio, category, limit) in order[:40]:
        verdict = "over" if ratio > STAND * limit else "stands"
        print(f"ANTENNA gate {cell} {polygon}: {ratio:.1f} at {category} against {limit:.0f} ({verdict})")
    for entry in other[:20]:
        print(f"ANTENNA other item {entry}")
    print(f"ANTENNA gates reported {len(gates)}: over {STAND:.1f} x limit {len(failing)}, "
          f"standing {len(standing)}; other items {len(other)}")
    if failing or other:
        fail(f"{len(failing)} gates over {STAND:.1f} x the limit, {len(other)} other items")
    print("ANTENNA_STRICT PASS")


if __name__ == "__main__":
    main()
