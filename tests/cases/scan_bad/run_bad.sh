#!/bin/bash
# The scan shift simulation must fail each bad copy of the tile netlist on
# exactly the chains that the fault breaks: run_bad.sh [TILE_NETLIST]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
BUILD=${BUILD:-$repo/build}
netlist=${1:-$BUILD/lane_tile/final.v}
[ -f "$netlist" ] || { echo "SCAN BAD FAIL: missing $netlist"; exit 1; }

out=$BUILD/scan/bad
mkdir -p "$out" || exit 1
status=0
for item in cut:0 crossed:0,2 inverted:1; do
  case_name=${item%%:*}
  broken=,${item#*:},
  bad=$out/$case_name.v
  python3 "$here/make_bad.py" "$netlist" "$bad" "$case_name" || { status=1; continue; }

  WORK=$out/$case_name "$repo/tests/scan/run.sh" lane_tile "$bad" > "$out/$case_name.log" 2>&1
  result=$?
  cat "$out/$case_name.log"

  # Every chain named in the case fails and every other chain passes
  wrong=$(awk -v broken="$broken" '
    /^chain / {
      chain = $2
      expected = index(broken, "," chain ",") ? "FAIL" : "PASS"
      if (index($0, expected) == 0) print "chain " chain
      seen++
    }
    END { if (seen == 0) print "no chain lines" }' "$out/$case_name.log")
  if [ $result -ne 0 ] && [ -z "$wrong" ] && grep -q '^scan_flush lane_tile: FAIL$' "$out/$case_name.log"; then
    echo "SCAN BAD PASS $case_name (run.sh failed as expected, exit $result)"
  else
    echo "SCAN BAD FAIL $case_name (exit $result, wrong verdict on: ${wrong:-none})"
    status=1
  fi
done
exit $status
