#!/bin/bash
# Scan shift simulation of one level: run.sh LEVEL NETLIST [TILE_NETLIST]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
BUILD=${BUILD:-$repo/build}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
TIMEOUT=${TIMEOUT:-1800}

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}

fail() {
  echo "$*"
  echo "scan_flush ${level:-?}: FAIL"
  exit 1
}

# The tile runs in Icarus, which shows an unknown on scan_out. The top has
# about 240,000 cells, which only Verilator simulates within minutes.
case $level in
  lane_tile)
    netlists=$netlist
    sources=$netlist
    define=
    SIMULATOR=${SIMULATOR:-icarus}
    ;;
  rxdsp)
    [ -n "$tile_netlist" ] || fail "rxdsp needs the lane_tile netlist as its third argument"
    netlists="$netlist $tile_netlist"
    sources="$netlists $repo/tb/models/fakeregfile_32x46.sv"
    define=LEVEL_RXDSP
    SIMULATOR=${SIMULATOR:-verilator}
    ;;
  *)
    fail "usage: run.sh lane_tile|rxdsp NETLIST [TILE_NETLIST]"
    ;;
esac
CHAIN_TABLE=${CHAIN_TABLE:-$BUILD/$level/scan_chains.tsv}
for file in $sources "$CHAIN_TABLE"; do
  [ -f "$file" ] || fail "missing $file"
done

work=${WORK:-$BUILD/scan/$level}
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Every chain sees a pattern of at least twice its length
longest=$(awk 'NR > 1 && $3 > longest { longest = $3 } END { print longest + 0 }' "$CHAIN_TABLE")
[ "$longest" -gt 0 ] || fail "no chains in $CHAIN_TABLE"
cycles=$((2 * longest + 100))

python3 "$here/cells.py" "$PLATFORM_DIR/verilog/stdcell" "$here/cells.v" "$work/cells.v" $netlists \
  > "$work/cells.log" 2>&1 || fail "$(cat "$work/cells.log")"

# Compile
start=$(date +%s)
case $SIMULATOR in
  icarus)
    timeout "$TIMEOUT" iverilog -g2012 ${define:+-D$define} -s scan_tb -o "$work/scan_tb.vvp" \
      "$here/scan_tb.sv" "$here/cells.v" "$work/cells.v" $sources > "$work/compile.log" 2>&1
    ;;
  verilator)
    # Verilator's DFG pass and C++ optimization cost more time than they save here
    timeout "$TIMEOUT" verilator --binary --timing -j 2 -fno-dfg --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style ${define:+-D$define} --top-module scan_tb \
      -Mdir "$work/obj" -o scan_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "$here/scan_tb.sv" "$here/cells.v" "$work/cells.v" $sources > "$work/compile.log" 2>&1
    ;;
  *)
    fail "unknown simulator $SIMULATOR"
    ;;
esac
[ $? -eq 0 ] || fail "$SIMULATOR compile failed, see $work/compile.log"
compiled=$(date +%s)

# Shift
case $SIMULATOR in
  icarus) command="vvp -n scan_tb.vvp" ;;
  verilator) command="obj/scan_tb" ;;
esac
(cd "$work" && timeout "$TIMEOUT" $command +cycles=$cycles +trace=trace.txt) > "$work/sim.log" 2>&1 ||
  fail "$SIMULATOR run failed, see $work/sim.log"
finished=$(date +%s)

echo "$level: $netlist, $SIMULATOR, $cycles cycles, compile $((compiled - start)) s, shift $((finished - compiled)) s"
python3 "$here/check.py" "$level" "$CHAIN_TABLE" "$work/trace.txt" "$cycles" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -ne 0 ] && ! grep -q "^scan_flush $level: FAIL" "$work/check.log"; then
  echo "scan_flush $level: FAIL"
fi
exit $status
