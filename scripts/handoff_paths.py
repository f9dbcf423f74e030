#!/usr/bin/env python3
# ============================================================================
# handoff_paths.py
# No hand-off file names the checkout it was built in
# ============================================================================
# Usage: handoff_paths.py ROOT FOLDER [FOLDER ...]
#
# Every file of each hand-off folder is searched byte for byte for the
# checkout's absolute path, plain and with each slash escaped as SPEF and
# DEF write it inside a name. A hand-off view that holds it differs between two
# checkouts of one commit, which the manifest's checksums would show as a
# change of the design.

import os
import sys


def main():
    if len(sys.argv) < 3:
        print("HANDOFF_PATHS FAIL: usage handoff_paths.py ROOT FOLDER [FOLDER ...]")
        return 1
    root = os.path.abspath(sys.argv[1])
    if root == "/":
        print("HANDOFF_PATHS FAIL: the checkout root is /")
        return 1
    needles = (root.encode(), root.replace("/", "\\/").encode())
    found = []
    searched = 0
    for folder in sys.argv[2:]:
        if not os.path.isdir(folder):
            print(f"HANDOFF_PATHS FAIL: missing folder {folder}")
            return 1
        names = sorted(name for name in os.listdir(folder) if name != "manifest.txt")
        if not names:
            print(f"HANDOFF_PATHS FAIL: {folder} is empty")
            return 1
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                continue
            with open(path, "rb") as handle:
                content = handle.read()
            searched += 1
            hits = sum(content.count(needle) for needle in needles)
            if hits:
                found.append(f"{path} ({hits} times)")
    if found:
        print(f"HANDOFF_PATHS FAIL: {root} named in {len(found)} files: {', '.join(found)}")
        return 1
    print(f"HANDOFF_PATHS PASS: {searched} files, none names {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
