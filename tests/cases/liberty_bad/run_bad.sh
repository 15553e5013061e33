#!/usr/bin/env bash
# The Liberty check must pass the views where they agree with the layout, and
# fail each bad input on the line that names it
set -uo pipefail
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build}
OUT=$BUILD/liberty_check_bad
rm -rf "$OUT"
mkdir -p "$OUT"

# Inputs
# Two ports whose SS arcs match the layout within the tolerance in run 013,
# and a copy of the SS view with one setup arc moved and one hold arc removed
ports="stokes_valid rst_n"
view=$BUILD/rxdsp/views/rxdsp_ss.lib
[ -f "$view" ] || { echo "FAIL: missing $view"; exit 1; }
python3 tests/cases/liberty_bad/make_bad.py "$view" "$OUT/moved_ss.lib" || { echo "FAIL: no bad view made"; exit 1; }

# One run a case, at SS only
bad_run() {
  local case=$1
  shift
  env "$@" BUILD="$BUILD" OUT="$OUT/$case" CORNERS=ss JOBS=1 THREADS=2 PORTS="$ports" \
    flow/liberty_check.sh > "$OUT/$case.log" 2>&1
  echo $? > "$OUT/$case.exit"
}
bad_run baseline &
bad_run moved LIBERTY="$OUT/moved_CORNER.lib"
wait
bad_run missing LIBERTY="$OUT/missing_CORNER.lib"

# The baseline passes, and each bad case exits nonzero with its own line
status=0
if [ "$(cat "$OUT/baseline.exit")" = 0 ] && [ "$(tail -1 "$OUT/baseline/summary.txt")" = "liberty_check: PASS" ]; then
  echo "PASS baseline: $(grep -c ' ok ' "$OUT/baseline/summary.txt") figures within the tolerance"
else
  echo "FAIL baseline: the views do not pass where they agree with the layout"
  status=1
fi
while read -r case expected; do
  summary=$OUT/$case/summary.txt
  line=$(grep -m1 -E "$expected" "$summary" 2>/dev/null)
  if [ "$(cat "$OUT/$case.exit")" != 0 ] && [ "$(tail -1 "$summary" 2>/dev/null)" = "liberty_check: FAIL" ] && [ -n "$line" ]; then
    echo "PASS $case: $line"
  else
    echo "FAIL $case: no line matching '$expected'"
    status=1
  fi
done <<CASES
moved ^ss fail stokes_valid setup liberty
moved ^ss fail rst_n hold found on one side only
missing ^ss fail liberty missing input .*missing_ss\.lib
CASES
exit $status
