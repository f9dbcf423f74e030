#!/bin/bash
# drc_extra_check.sh OUT LOG: judges a drc run with the kit's extra rules.
# It passes only when the run's drc group passed and every extra part wrote
# its marker database, so that a run which left the extra rules out fails.
out=$1; log=$2
status=0
[ -f "$log" ] || { echo "DRC_EXTRA FAIL no run log $log"; exit 1; }
grep -qE '^PASS +drc ' "$log" || { echo "DRC_EXTRA FAIL drc group did not pass (see $log)"; status=1; }
# Each extra part leaves its log beside its marker database (signoff 1.6d:
# extra.log and extra.lyrdb; earlier versions wrote extraN.drc decks).
parts=$(ls "$out"/drc/extra*.log 2>/dev/null | wc -l)
[ "$parts" -gt 0 ] || { echo "DRC_EXTRA FAIL no extra rule part in $out/drc"; exit 1; }
for part in "$out"/drc/extra*.log; do
    db=${part%.log}.lyrdb
    [ -s "$db" ] || { echo "DRC_EXTRA FAIL $(basename "$part" .log) wrote no marker database"; status=1; }
done
[ $status -eq 0 ] && echo "DRC_EXTRA PASS $parts extra parts, drc group passed"
exit $status
