#!/usr/bin/env python3
# ============================================================================
# area_by_unit.py
# Cells, area and flops of each unit at synthesis
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--hier", required=True, help="netlist synthesized with its hierarchy kept")
parser.add_argument("--flat", required=True, help="the flow's flat netlist")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--plan", action="append", default=[], help="INSTANCE=TEXT, the plan's size of a unit")
parser.add_argument("--fold", action="append", default=[], help="module whose instances count in their parent")
parser.add_argument("--source", default="", help="the commit that the netlists were built from")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"AREA_BY_UNIT FAIL {args.level}: {message}")
    sys.exit(1)


# Liberty areas and register cells
lib_area = {}
lib_flop = set()
for path in args.lib:
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell is not None and cell not in lib_area:
                lib_area[cell] = float(match.group(1))
            if cell is not None and re.match(r"\s*ff\s*\(", line):
                lib_flop.add(cell)
if not lib_area or not lib_flop:
    fail("no cell areas or flops read from the Liberty files")


# Netlist modules: leaf cells and child instances
def read_netlist(path):
    modules = {}
    order = []
    current = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = re.match(r"\s*module\s+(\\\S+|[\w$]+)\s*\(", line)
        if match:
            current = match.group(1)
            modules[current] = []
            order.append(current)
            continue
        if re.match(r"\s*endmodule", line):
            current = None
            continue
        if current is None:
            continue
        match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            modules[current].append((match.group(1), match.group(2)))
    return modules, order


hier, hier_order = read_netlist(args.hier)
if args.level not in hier:
    fail(f"module {args.level} not in {args.hier}")

unknown = set()
for module, cells in hier.items():
    for kind, _ in cells:
        if kind not in hier and kind not in lib_area:
            unknown.add(kind)
blackboxes = {"hillas_tile"} if args.level == "hillas_top" else set()
unknown -= blackboxes
if unknown:
    fail("cells with no area: " + " ".join(sorted(unknown)[:10]))


def clean(name):
    return name.lstrip("\\").strip()


# Totals of a module, its children included
totals = {}


def module_total(module):
    if module in totals:
        return totals[module]
    cells = 0
    area = 0.0
    flops = 0
    for kind, _ in hier[module]:
        if kind in hier:
            child = module_total(kind)
            cells += child[0]
            area += child[1]
            flops += child[2]
        elif kind in lib_area:
            cells += 1
            area += lib_area[kind]
            flops += kind in lib_flop
    totals[module] = (cells, area, flops)
    return totals[module]


def base_name(module):
    name = clean(module)
    match = re.match(r"\$paramod\$[0-9a-f]+\\(\w+)", name)
    if match:
        return match.group(1)
    match = re.match(r"\$paramod\\(\w+)", name)
    if match:
        return match.group(1)
    return name


# Flops of each instance in the flow's flat netlist, by name prefix
flat, _ = read_netlist(args.flat)
if args.level not in flat:
    fail(f"module {args.level} not in {args.flat}")
flat_flops = defaultdict(int)
flat_cells = 0
flat_area = 0.0
flat_total_flops = 0
for kind, name in flat[args.level]:
    if kind in blackboxes:
        continue
    if kind not in lib_area:
        fail(f"flat netlist cell {kind} has no area")
    flat_cells += 1
    flat_area += lib_area[kind]
    if kind in lib_flop:
        flat_total_flops += 1
        parts = clean(name).split(".")
        for depth in range(1, len(parts)):
            flat_flops[".".join(parts[:depth])] += 1

plan = dict(item.split("=", 1) for item in args.plan)
fold = set(args.fold)

# Instance lines, folded modules counted in their parent
rows = []


def own_total(module):
    cells = 0
    area = 0.0
    flops = 0
    for kind, _ in hier[module]:
        if kind in hier and base_name(kind) in fold:
            child = module_total(kind)
        elif kind in hier:
            continue
        elif kind in lib_area:
            child = (1, lib_area[kind], int(kind in lib_flop))
        else:
            continue
        cells += child[0]
        area += child[1]
        flops += child[2]
    return cells, area, flops


def walk(module, path, depth):
    for kind, name in hier[module]:
        if kind not in hier or base_name(kind) in fold:
            continue
        instance = f"{path}.{clean(name)}" if path else clean(name)
        rows.append((depth, instance, base_name(kind), module_total(kind)))
        walk(kind, instance, depth + 1)


level_total = module_total(args.level)
walk(args.level, "", 0)
own = own_total(args.level)
if level_total[1] <= 0:
    fail("zero cell area")

# Report
lines = []
source = f" from {args.source}" if args.source else ""
lines.append(f"Generated by scripts/area_by_unit.py (make area-report) for {args.level}{source}.")
lines.append(f"Hierarchical synthesis: {level_total[0]:,} cells, {level_total[1]:,.0f} um2, {level_total[2]:,} flops.")
lines.append(f"Flow's flat synthesis:  {flat_cells:,} cells, {flat_area:,.0f} um2, {flat_total_flops:,} flops.")
lines.append("")
header = f"{'Instance':<40} {'Module':<26} {'Cells':>8} {'Area um2':>11} {'Share':>6} {'Flops':>6} {'Flat':>6}  Plan"
lines.append(header)
lines.append("-" * len(header))
for depth, instance, module, (cells, area, flops) in rows:
    share = 100.0 * area / level_total[1]
    label = "  " * depth + instance.split(".")[-1] if depth else instance
    flat_count = flat_flops.get(instance, 0)
    lines.append(f"{label:<40} {module:<26} {cells:>8,} {area:>11,.0f} {share:>5.1f}% {flops:>6,} {flat_count:>6,}  {plan.get(instance, '')}")
share = 100.0 * own[1] / level_total[1]
lines.append(f"{'(level own logic)':<40} {args.level:<26} {own[0]:>8,} {own[1]:>11,.0f} {share:>5.1f}% {own[2]:>6,} {'':>6}  {plan.get('(own)', '')}")
lines.append(f"{'(total)':<40} {'':<26} {level_total[0]:>8,} {level_total[1]:>11,.0f} {100.0:>5.1f}% {level_total[2]:>6,} {flat_total_flops:>6,}  {plan.get('(total)', '')}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"AREA_BY_UNIT PASS {args.level}")
