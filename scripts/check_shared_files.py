#!/usr/bin/env python3
# ============================================================================
# check_shared_files.py
# Two modes of one check must not write the same file
# ============================================================================
# Usage: scripts/check_shared_files.py NAME DIR FIRST SECOND
#
# Empties build folder DIR, runs shell command FIRST and then shell command
# SECOND in it, each with BUILD_DIR=DIR in its environment, and fails when
# SECOND writes a file that FIRST wrote. Make runs a check and its failing
# case side by side (make signoff and CI do), so such a file can be read by
# one mode while the other writes it. Each command must exit 0, as a check
# and its failing case do when the failing case fails as it should.
#
# A file counts as written by SECOND when it is new, or when its inode,
# modification time, change time or size differs from what FIRST left. A
# file that one mode only reads while the other writes it is not found by
# this check.

import os
import shutil
import subprocess
import sys


def fail(name, message):
    print(f"SHARED_FILES FAIL {name}: {message}")
    sys.exit(1)


def snapshot(folder):
    files = {}
    for root, _, names in os.walk(folder):
        for entry in names:
            path = os.path.join(root, entry)
            st = os.lstat(path)
            files[os.path.relpath(path, folder)] = (st.st_ino, st.st_mtime_ns, st.st_ctime_ns, st.st_size)
    return files


def run(name, label, command, folder):
    env = dict(os.environ, BUILD_DIR=folder)
    result = subprocess.run(["bash", "-c", command], env=env, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(os.path.dirname(folder), f"{os.path.basename(folder)}_{label}.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        fail(name, f"the {label} command exited with status {result.returncode}: {command}")


def main():
    if len(sys.argv) != 5:
        fail("usage", "scripts/check_shared_files.py NAME DIR FIRST SECOND")
    name, folder, first, second = sys.argv[1:]
    folder = os.path.abspath(folder)
    if folder in ("/", os.path.abspath(".")):
        fail(name, f"refusing to empty {folder}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    run(name, "first", first, folder)
    after_first = snapshot(folder)
    if not after_first:
        fail(name, "the first command wrote no file in the build folder")
    run(name, "second", second, folder)
    after_second = snapshot(folder)

    written = {path for path, state in after_second.items() if after_first.get(path) != state}
    if not written:
        fail(name, "the second command wrote no file in the build folder")
    both = sorted(written & set(after_first))
    if both:
        fail(name, f"{len(both)} files written by both modes: {', '.join(both)}")
    print(f"SHARED_FILES PASS {name}: {len(after_first)} files by the first mode, "
          f"{len(written)} by the second, none by both")


if __name__ == "__main__":
    main()
