#!/bin/bash
# The workload on the final netlists must fail a tile netlist whose soft
# output bit 0 is inverted, and the power run must fail a SAIF scope that
# names nothing
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
BUILD=${BUILD:-$repo/build}
out=$BUILD/workload_bad
rm -rf "$out"
mkdir -p "$out" || exit 1
status=0

# Inverted soft output
# The inverter that drives soft_out[0] becomes a buffer of the same flavour,
# so every tile hands out bit 0 of x_i inverted.
tile=$BUILD/lane_tile/final.v
[ -f "$tile" ] || { echo "FAIL: missing $tile"; exit 1; }
python3 "$here/make_bad.py" "$tile" "$out/lane_tile_inverted.v" || { echo "FAIL inverted: no bad netlist"; exit 1; }

WORK=$out/inverted "$repo/tests/workload_gates/run.sh" "$BUILD/rxdsp/final.v" "$out/lane_tile_inverted.v" \
  > "$out/inverted.log" 2>&1
code=$?
line=$(grep -m1 '^fail .*MISMATCH' "$out/inverted/result.txt" 2>/dev/null)
if [ $code != 0 ] && grep -qx 'result FAIL' "$out/inverted/result.txt" && [ -n "$line" ]; then
  echo "PASS inverted: ${line:0:160}"
else
  echo "FAIL inverted: exit $code without a mismatch"
  status=1
fi

# SAIF scope that names nothing
OUT=$out/scope SAIF_SCOPE=rxdsp_tb/missing "$repo/tests/workload_gates/power.sh" > "$out/scope.log" 2>&1
code=$?
line=$(grep -m1 '^fail the SAIF annotates' "$out/scope/power.txt" 2>/dev/null)
if [ $code != 0 ] && [ -n "$line" ]; then
  echo "PASS scope: $line"
else
  echo "FAIL scope: exit $code without a low annotation"
  status=1
fi
exit $status
