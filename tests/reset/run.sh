#!/bin/bash
# Four-state reset simulation of rxdsp in Icarus
# RTL_ROOT selects another copy of the RTL (default: this checkout).
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
RTL_ROOT=${RTL_ROOT:-$repo}

work=$(mktemp -d "${TMPDIR:-/tmp}/reset4.XXXXXX") || exit 1
trap 'rm -rf "$work"' EXIT

fail() {
  echo "RESET4 FAIL $*"
  exit 1
}

# sources in design.json order
files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name)
' "$repo/design.json" "$RTL_ROOT") || fail "design.json"

# Icarus reports every constant part-select in an always_comb as "sorry",
# which is only a note on sensitivity, so those lines are kept out of the log.
iverilog -g2012 -o "$work/reset_tb.vvp" -s reset_tb $files \
  "$repo/tb/models/fakeregfile_32x46.sv" "$here/reset_tb.sv" \
  > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects' "$work/compile.log"
[ $status -eq 0 ] || fail "compile"

result=0
for test_case in joint core axi; do
  vvp -n "$work/reset_tb.vvp" +case=$test_case > "$work/$test_case.log" 2>&1
  status=$?
  line=$(grep '^RESET4 ' "$work/$test_case.log" | tail -n 1)
  echo "$test_case: ${line:-no result line} (exit $status)"
  if [ $status -ne 0 ] || [ "$line" != "RESET4 PASS" ]; then
    result=1
  fi
done

[ $result -eq 0 ] || fail "see cases above"
echo "RESET4 PASS"
