#!/usr/bin/env bash
# Run one target check, keep its log and add its verdict to the summary
set -uo pipefail
out=$1
name=$2
shift 2
log=$out/$name.log

timeout "${TARGETS_TIMEOUT:-1800}" "$@" > "$log" 2>&1
status=$?
report=$(awk '/^(PASS|FAIL) / {keep = 1; print; next} keep && /^  / {print; next} {keep = 0}' "$log")

# A check passes only on exit 0 with at least one PASS line and no FAIL line
if [ $status -eq 124 ]; then
  report="FAIL $name timed out after ${TARGETS_TIMEOUT:-1800} s"$'\n'"$report"
elif ! grep -qE '^(PASS|FAIL) ' <<< "$report"; then
  report="FAIL $name gave no verdict (exit $status), see $log"$'\n'"$(tail -5 "$log" | sed 's/^/  /')"
elif [ $status -ne 0 ] && ! grep -q '^FAIL ' <<< "$report"; then
  report="FAIL $name exited $status after its verdict, see $log"$'\n'"$report"
fi
echo "$report"
echo "$report" >> "$out/summary.txt"
if [ $status -ne 0 ] || grep -q '^FAIL ' <<< "$report"; then
  exit 1
fi
