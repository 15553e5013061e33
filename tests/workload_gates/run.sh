#!/bin/bash
# Sustained workload on the final netlists: run.sh TOP_NETLIST TILE_NETLIST
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
BUILD=${BUILD:-$repo/build}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
TIMEOUT=${TIMEOUT:-3600}
PERIOD_NS=${PERIOD_NS:-0.909}

top_netlist=${1:-$BUILD/rxdsp/final.v}
tile_netlist=${2:-$BUILD/lane_tile/final.v}
work=${WORK:-$BUILD/workload_gates}
result=$work/result.txt

fail() {
  echo "$*"
  echo "workload_gates: FAIL"
  { echo "fail $*"; echo "result FAIL"; } >> "$result"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || { echo "workload_gates: FAIL: cannot make $work"; exit 1; }
: > "$result"

# Inputs
sources="$top_netlist $tile_netlist $repo/tb/models/fakeregfile_32x46.sv"
for file in $sources $repo/rtl/rxdsp_pkg.sv $repo/tb/rxdsp_tb.sv $repo/tests/cases/workload/size.hex; do
  [ -f "$file" ] || fail "missing $file"
done
if (( THREADS > 4 )); then
  fail "THREADS is $THREADS, at most 4"
fi
echo "top_netlist $top_netlist" >> "$result"
echo "tile_netlist $tile_netlist" >> "$result"
echo "seed $SEED" >> "$result"

# Cell models, shared with the scan shift simulation
python3 "$repo/tests/scan/cells.py" "$PLATFORM_DIR/verilog/stdcell" "$repo/tests/scan/cells.v" \
  "$work/cells.v" "$top_netlist" "$tile_netlist" > "$work/cells.log" 2>&1 || fail "$(cat "$work/cells.log")"

# Tracing
# Tracing the bench's forked tasks stops Verilator 5.046 with an internal
# error in V3Localize, so the bench is left out, and -fno-dfg is not used,
# since it brings the same error back. The line that places the design stays
# in, because the inlined top takes that line's setting and would vanish from
# the SAIF with it. The package is left out as well, since OpenSTA reads a
# SAIF with one top instance only.
line=$(grep -n '^ *rxdsp dut (' "$repo/tb/rxdsp_tb.sv" | cut -d: -f1)
[ -n "$line" ] || fail "no 'rxdsp dut (' line in tb/rxdsp_tb.sv"
cat > "$work/trace.vlt" <<VLT
\`verilator_config
tracing_off -file "*rxdsp_tb.sv" -lines 1-$((line - 1))
tracing_off -file "*rxdsp_tb.sv" -lines $((line + 1))-1000000
tracing_off -file "*rxdsp_pkg.sv"
VLT

# Compile
# The flops start from random values, because the tiles have no reset and
# must reach the model's output from any start state. Netlist names begin
# with an underscore, which the tracer skips unless told.
start=$(date +%s)
timeout "$TIMEOUT" verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps \
  --trace-saif --trace-underscore --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module rxdsp_tb \
  -Mdir "$work/obj" -o rxdsp_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$repo/rtl/rxdsp_pkg.sv" "$repo/tb/rxdsp_tb.sv" "$work/trace.vlt" "$here/activity_probe.sv" \
  "$repo/tests/scan/cells.v" "$work/cells.v" $sources > "$work/compile.log" 2>&1 ||
  fail "compile failed, see $work/compile.log"
compiled=$(date +%s)
echo "compile_s $((compiled - start))" >> "$result"

# Run, from the root as the bench reads its case from tests/cases
(cd "$repo" && timeout "$TIMEOUT" "$work/obj/rxdsp_tb" +verilator+seed+$SEED +verilator+rand+reset+2 \
  +test=workload +period_ns=$PERIOD_NS +saif=$work/activity.saif) > "$work/sim.log" 2>&1
code=$?
finished=$(date +%s)
echo "run_s $((finished - compiled))" >> "$result"
echo "sim_exit $code" >> "$result"

# Verdict, as the bench states it
figure=$(sed -n 's/^FIGURE symbols_per_cycle //p' "$work/sim.log" | tail -1)
cycles=$(sed -n 's/^FIGURE cycles //p' "$work/sim.log" | tail -1)
echo "symbols_per_cycle ${figure:-none}" >> "$result"
echo "cycles ${cycles:-none}" >> "$result"
grep -m5 -E 'BENCH FAIL|MISMATCH|%Error' "$work/sim.log" | sed 's/^/fail /' >> "$result"
last=$(grep -vE '^- ' "$work/sim.log" | tail -1)
status=0
[ "$code" = 0 ] || status=1
[ "$last" = "BENCH PASS" ] || status=1
grep -qE 'BENCH FAIL|%Error' "$work/sim.log" && status=1
[ "$figure" = 8.000 ] || status=1
[ -s "$work/activity.saif" ] || { echo "fail no SAIF written" >> "$result"; status=1; }
if [ $status = 0 ]; then
  echo "result PASS" >> "$result"
else
  echo "result FAIL" >> "$result"
fi
cat "$result"
echo "workload_gates: $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
