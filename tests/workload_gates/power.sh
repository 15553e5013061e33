#!/bin/bash
# Power of the final netlists at TT with the activity of the last workload run
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
BUILD=${BUILD:-$repo/build}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
OUT=${OUT:-$BUILD/workload_power}
SAIF=${SAIF:-$BUILD/workload_gates/activity.saif}
SAIF_SCOPE=${SAIF_SCOPE:-rxdsp_tb/dut}
# The share of pins that the sign-off power check asks activity for
MIN_ANNOTATED_PCT=${MIN_ANNOTATED_PCT:-95}
TIMEOUT=${TIMEOUT:-1800}

mkdir -p "$OUT"
start=$(date +%s)
OUT=$OUT SAIF=$SAIF SAIF_SCOPE=$SAIF_SCOPE MIN_ANNOTATED_PCT=$MIN_ANNOTATED_PCT PLATFORM_DIR=$PLATFORM_DIR \
  MACRO_LIBS="${MACRO_LIBS:-$PLATFORM_DIR/lib/NLDM/fakeregfile_32x46.lib}" SDC=$repo/flow/rxdsp_func.sdc \
  TOP_NETLIST=${TOP_NETLIST:-$BUILD/rxdsp/final.v} TILE_NETLIST=${TILE_NETLIST:-$BUILD/lane_tile/final.v} \
  TOP_SPEF=${TOP_SPEF:-$BUILD/rxdsp/final_tt.spef} TILE_SPEF=${TILE_SPEF:-$BUILD/lane_tile/final_tt.spef} \
  timeout "$TIMEOUT" sta -no_init -no_splash -threads 1 -exit "$here/power.tcl" > "$OUT/sta.log" 2>&1
code=$?
echo "seconds $(( $(date +%s) - start ))" >> "$OUT/power.txt"

# Errors, and warnings beyond the kit's Liberty ones, fail the run
status=0
[ $code = 0 ] || { echo "fail sta exit $code" >> "$OUT/power.txt"; status=1; }
grep -qx 'result PASS' "$OUT/power.txt" 2>/dev/null || status=1
warnings=$(grep -E '^(Warning|\[WARNING|Error|\[ERROR)' "$OUT/sta.log" | grep -v 'STA-1212')
if [ -n "$warnings" ]; then
  echo "$warnings" | head -5 | sed 's/^/fail /' >> "$OUT/power.txt"
  status=1
fi
cat "$OUT/power.txt"
echo "workload_power: $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
