#!/bin/bash
# ============================================================================
# two_modes.sh
# Failing case of the shared file check: a two-mode script whose modes write
# one scratch file of the same name
# ============================================================================
# Usage: tests/cases/shared_files/two_modes.sh [--bad]
# Writes BUILD_DIR/scratch.txt in either mode and BUILD_DIR/result_MODE.log.

set -eu
BUILD_DIR=${BUILD_DIR:?BUILD_DIR is not set}
MODE=pass
if [ "${1:-}" = "--bad" ]; then
    MODE=bad
fi
mkdir -p "$BUILD_DIR"
echo "scratch of the $MODE mode" > "$BUILD_DIR/scratch.txt"
echo "result of the $MODE mode" > "$BUILD_DIR/result_$MODE.log"
