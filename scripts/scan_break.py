#!/usr/bin/env python3
# ============================================================================
# scan_break.py
# Netlist copy with two scan connections swapped
# ============================================================================

import argparse
import json
import re
import sys


def scd_span(text, instance):
    """Start and end of the SCD net text of one instance."""
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) \
        else re.escape(instance) + r"\s"
    header = re.search(r"^\s*sg13g2_sdf\w+\s+" + name + r"\s*\(", text, re.MULTILINE)
    if not header:
        raise SystemExit(f"scan flop {instance} not found")
    pin = re.compile(r"\.SCD\(\s*(.*?)\s*\)", re.DOTALL).search(text, header.end())
    end = text.find(");", header.end())
    if not pin or pin.start() > end:
        raise SystemExit(f"scan flop {instance} has no SCD pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True, help="trace of the intact netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.trace) as handle:
        chains = [chain for chain in json.load(handle)["chains"] if chain["middle"]]
    if len(chains) < 2:
        raise SystemExit("two chains with own flops are needed")
    first, second = chains[0]["middle"], chains[1]["middle"]

    # The middle flops of the first two chains trade their scan inputs, so
    # each chain continues in the other one from there on.
    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = sorted([scd_span(text, first), scd_span(text, second)])
    (first_start, first_end), (second_start, second_end) = spans
    text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"BREAK scan inputs of {first} (chain {chains[0]['number']}) and "
          f"{second} (chain {chains[1]['number']}) swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
