#!/usr/bin/env python3
# ============================================================================
# netlist_paths.py
# Checkout path taken out of a synthesized netlist, in place
# ============================================================================
# Usage: netlist_paths.py NETLIST.v ROOT
#
# Synthesis names the result of an inlined function after the source file
# that it read, by absolute path (u_collector_0.own_step$func$<path>:156...),
# and those names reach the routed netlist, DEF, SPEF and GDS, so the hand-off
# views would differ between two checkouts of one commit. Every occurrence of
# ROOT/ (names and source attributes) is replaced by nothing, which leaves
# paths relative to the checkout, such as rtl/hillas_collector_stage.v. Only
# those characters change; the order of the file's lines stays.

import os
import sys


def main():
    if len(sys.argv) != 3:
        print("NETLIST_PATHS FAIL: usage netlist_paths.py NETLIST.v ROOT")
        return 1
    path, root = sys.argv[1], os.path.abspath(sys.argv[2])
    if not os.path.isfile(path):
        print(f"NETLIST_PATHS FAIL: missing {path}")
        return 1
    if root == "/":
        print("NETLIST_PATHS FAIL: the checkout root is /")
        return 1
    prefix = root.rstrip("/") + "/"
    with open(path) as handle:
        text = handle.read()
    count = text.count(prefix)
    names = sum(1 for line in text.splitlines() if prefix in line and not line.lstrip().startswith("(*"))
    text = text.replace(prefix, "")
    if root in text:
        print(f"NETLIST_PATHS FAIL: {path} still names {root} outside a path to a file")
        return 1
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)
    print(f"NETLIST_PATHS {path}: {count} occurrences of {prefix} taken out, {names} of them outside attributes")
    print("NETLIST_PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
