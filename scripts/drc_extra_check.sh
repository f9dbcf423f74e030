#!/bin/bash
# drc_extra_check.sh OUT LOG: judges a drc run with the kit's extra rules.
# It passes only when the run's drc group passed and every extra part wrote
# its marker database, so that a run which left the extra rules out fails.
out=$1; log=$2
status=0
[ -f "$log" ] || { echo "DRC_EXTRA FAIL no run log $log"; exit 1; }
grep -qE '^PASS +drc ' "$log" || { echo "DRC_EXTRA FAIL drc group did not pass (see $log)"; status=1; }
parts=$(ls "$out"/drc/extra*.drc 2>/dev/null | wc -l)
[ "$parts" -gt 0 ] || { echo "DRC_EXTRA FAIL no extra rule part in $out/drc"; exit 1; }
for deck in "$out"/drc/extra*.drc; do
    db=${deck%.drc}.lyrdb
    [ -s "$db" ] || { echo "DRC_EXTRA FAIL $(basename "$deck") wrote no marker database"; status=1; }
done
[ $status -eq 0 ] && echo "DRC_EXTRA PASS $parts extra parts, drc group passed"
exit $status
