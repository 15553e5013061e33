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
# Two inputs whose SS arcs match the layout within the tolerance in run 013,
# and an output whose early arc does so only in the early view (run 039);
# copies of the SS view and of its early view with one setup arc moved and
# one hold arc removed
ports="stokes_valid rst_n soft_data[0]"
view=$BUILD/rxdsp/views/rxdsp_ss.lib
early=$BUILD/rxdsp/views/rxdsp_ss_early.lib
for file in "$view" "$early"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
python3 tests/cases/liberty_bad/make_bad.py "$view" "$OUT/moved_ss.lib" || { echo "FAIL: no bad view made"; exit 1; }
python3 tests/cases/liberty_bad/make_bad.py "$early" "$OUT/moved_ss_early.lib" || { echo "FAIL: no bad early view made"; exit 1; }

# One run a case, at SS only
bad_run() {
  local case=$1
  shift
  env "$@" BUILD="$BUILD" OUT="$OUT/$case" CORNERS=ss JOBS=1 THREADS=2 PORTS="$ports" \
    flow/liberty_check.sh > "$OUT/$case.log" 2>&1
  echo $? > "$OUT/$case.exit"
}
bad_run baseline &
bad_run moved LIBERTY="$OUT/moved_CORNER.lib" EARLY_LIBERTY="$OUT/moved_CORNER_early.lib"
wait
# The late view read for min paths too, as one view alone would be
bad_run late EARLY_LIBERTY="$BUILD/rxdsp/views/rxdsp_CORNER.lib" &
bad_run missing LIBERTY="$OUT/missing_CORNER.lib"
wait
bad_run missing_early EARLY_LIBERTY="$OUT/missing_CORNER_early.lib"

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
late ^ss fail soft_data\[0\] output_min liberty
missing ^ss fail liberty missing input .*missing_ss\.lib
missing_early ^ss fail liberty missing input .*missing_ss_early\.lib
CASES
exit $status
