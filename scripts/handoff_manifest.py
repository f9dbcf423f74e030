#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Checksums and origins of one hand-off folder
# ============================================================================
# Usage: handoff_manifest.py FOLDER --level LEVEL [--flow build/flow] [--signoff REPORT ...]

import argparse
import hashlib
import json
import os
import subprocess
import sys


def stage_sources(stamps, level):
    """Source files named in the flow's stamps of a level, and those that differ now."""
    prefix = "tile_" if level == "hillas_tile" else "top_"
    named = {}
    if not os.path.isdir(stamps):
        return None
    for stamp in sorted(os.listdir(stamps)):
        if not (stamp.startswith(prefix) and stamp.endswith(".sha")):
            continue
        with open(os.path.join(stamps, stamp)) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    named[fields[1]] = fields[0]
    changed = []
    for path, digest in sorted(named.items()):
        if not os.path.exists(path):
            changed.append(path)
            continue
        with open(path, "rb") as handle:
            if hashlib.sha1(handle.read()).hexdigest() != digest:
                changed.append(path)
    return len(named), changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def origins_of(level, flow):
    """Hand-off file names and where each comes from."""
    folder = f"{flow}/{level}"
    origins = {
        f"{level}.gds": f"{folder}/6_final.gds",
        f"{level}.v": f"{folder}/6_final.v",
        f"{level}_pg.v": f"{folder}/6_final.odb (write_verilog -include_pwr_gnd)",
    }
    for corner in CORNERS:
        origins[f"{level}_{corner}.spef"] = f"{folder}/6_final_{corner}.spef (*DATE cleared)"
        for mode in MODES:
            origins[f"{level}_{mode}_{corner}.sdc"] = f"constraints/{level}.{mode}.sdc (scripts/handoff_sdc.tcl, {corner})"
    if level == "hillas_tile":
        origins["hillas_tile.lef"] = f"{folder}/hillas_tile.lef"
        for corner in CORNERS:
            origins[f"hillas_tile_{corner}.lib"] = f"{folder}/hillas_tile_{corner}.lib"
    else:
        origins[f"{level}.lef"] = f"{folder}/6_final.odb (write_abstract_lef)"
    return origins


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True, choices=("hillas_tile", "hillas_top"))
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", action="append", default=[],
                        help="sign-off report.json whose input checksums are compared")
    parser.add_argument("--stamps", default="build/flow/stamps", help="the flow's source stamps")
    options = parser.parse_args()

    origins = origins_of(options.level, options.flow)
    files = sorted(name for name in os.listdir(options.folder)
                   if name != "manifest.txt" and os.path.isfile(os.path.join(options.folder, name)))
    missing = sorted(set(origins) - set(files))
    unnamed = sorted(set(files) - set(origins))
    if missing or unnamed:
        print(f"HANDOFF_MANIFEST FAIL {options.folder}: missing {missing}, without origin {unnamed}")
        return 1

    # A sign-off run that is going on beside the hand-off may have emptied
    # its folder, so a report that cannot be read is noted, not compared.
    runs = []
    unread = []
    for report in options.signoff:
        try:
            with open(report) as handle:
                content = json.load(handle)
            runs.append((report, content["top"], content["inputs"]))
        except (OSError, ValueError, KeyError) as error:
            unread.append(f"{report} ({error.__class__.__name__})")

    commit = (git("rev-parse", "HEAD") or "unknown").strip()
    changes = git("status", "--porcelain")
    if changes is None:
        tree = "tree state unknown"
    elif changes.strip():
        tree = f"modified tree, {len(changes.splitlines())} paths differ from the commit"
    else:
        tree = "clean tree"

    rows = []
    sums = []
    for name in files:
        path = os.path.join(options.folder, name)
        digest = sha256(path)
        origin = origins[name]
        source = origin.split(" ")[0]
        current = sha256(source) if os.path.exists(source) else None
        states = [f"{run} {'same' if inputs[source] == current else 'differs'}"
                  for _, run, inputs in runs if source in inputs]
        state = ", ".join(states) if states else "not an input"
        rows.append((name, str(os.path.getsize(path)), origin, state))
        sums.append(f"{digest}  {name}")

    widths = [max(len(row[index]) for row in rows + [("File", "Bytes", "Origin", "")]) for index in range(3)]
    level = options.level
    lines = [
        "# " + "=" * 76,
        "# manifest.txt",
        f"# Hand-off views of {level}",
        "# " + "=" * 76,
        "# Generated by scripts/handoff_manifest.py for make handoff.",
        f"# Commit   {commit} ({tree})",
        "# Verify   grep -v '^#' manifest.txt | sha256sum -c",
    ]
    sources = stage_sources(options.stamps, level)
    if sources is None:
        lines.append(f"# Stages   no stamps in {options.stamps}")
    else:
        count, changed = sources
        lines.append(f"# Stages   {len(changed)} of the {count} sources that the flow's stamps name for this level's")
        lines.append("#          stages differ from this checkout" + (f", first {changed[0]}" if changed else ""))
    for report, _, _ in runs:
        lines.append(f"# Sign-off {report}")
    for report in unread:
        lines.append(f"# Sign-off {report} could not be read and is not compared")
    if runs:
        lines.append("#          Each origin that was an input of a run is named with it, same or differs")
        lines.append("#          by its sha256 now.")
    lines.append("#")
    lines.append(f"# {'File':<{widths[0]}}  {'Bytes':>{widths[1]}}  {'Origin':<{widths[2]}}  Sign-off input")
    for name, size, origin, state in rows:
        lines.append(f"# {name:<{widths[0]}}  {size:>{widths[1]}}  {origin:<{widths[2]}}  {state}")
    lines.append("#")
    lines.extend(sums)
    with open(os.path.join(options.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"HANDOFF_MANIFEST {options.folder}: {len(files)} files, commit {commit[:12]}, {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
