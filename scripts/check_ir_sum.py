#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py
# Static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import os
import re
import sys

PERCENT = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")
MILLIVOLTS = re.compile(r"([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*mV\b")
LOG_DROP = re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", re.MULTILINE)


class CheckError(Exception):
    pass


def rail_drop(report_path, level, rail):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {report_path}: {error}")

    if report.get("top") != level:
        raise CheckError(f"{report_path} is a run of {report.get('top')!r}, expected {level}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise CheckError(f"{report_path} holds no IR drop check")
    texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
    if len(texts) != 1:
        raise CheckError(f"{report_path} holds {len(texts)} drop/{rail} items, expected 1")
    percent = PERCENT.search(texts[0])
    millivolts = MILLIVOLTS.search(texts[0])
    if not percent or not millivolts:
        raise CheckError(f"unparsed drop/{rail} text in {report_path}: {texts[0]!r}")
    drop = {"percent": float(percent.group(1)), "millivolts": float(millivolts.group(1)), "log": None}

    # Solver log beside the report
    log_path = os.path.join(os.path.dirname(report_path), "ir", f"{rail}.log")
    if os.path.exists(log_path):
        with open(log_path) as handle:
            text = handle.read()
        worst = LOG_DROP.search(text)
        if not worst:
            raise CheckError(f"unparsed solver log {log_path}")

        # The log prints three significant digits
        log_millivolts = 1000.0 * float(worst.group(1))
        if abs(log_millivolts - drop["millivolts"]) > 0.006 * max(drop["millivolts"], 0.01):
            raise CheckError(f"{log_path} gives {log_millivolts:.4g} mV on {rail}, "
                             f"the report {drop['millivolts']:.4g} mV")
        drop["log"] = log_path
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/flow/signoff_tile/report.json")
    parser.add_argument("--top", default="build/signoff/hillas_top/report.json")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    options = parser.parse_args()

    failures = []
    try:
        for rail in options.rails.split(","):
            tile = rail_drop(options.tile, "hillas_tile", rail)
            top = rail_drop(options.top, "hillas_top", rail)
            total = tile["percent"] + top["percent"]
            status = "PASS" if total <= options.limit else "FAIL"
            print(f"{status} {rail:<4} tile {tile['percent']:.4f} % ({tile['millivolts']:.3f} mV)"
                  f"  top {top['percent']:.4f} % ({top['millivolts']:.3f} mV)"
                  f"  sum {total:.4f} % (at most {options.limit:g})")
            for level, drop in (("tile", tile), ("top", top)):
                if drop["log"]:
                    print(f"     {level} figure agrees with {drop['log']}")
            if total > options.limit:
                failures.append(f"{rail} sum {total:.4f} % over {options.limit:g} %")
    except Exception as error:
        print(f"IR_SUM FAIL: {error}")
        return 1

    if failures:
        print("IR_SUM FAIL: " + ", ".join(failures))
        return 1
    print("IR_SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
