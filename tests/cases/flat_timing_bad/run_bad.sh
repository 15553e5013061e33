#!/usr/bin/env bash
# The flat timing run must fail each bad input on the line that names it
set -uo pipefail
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build}
OUT=$BUILD/flat_timing_bad
rm -rf "$OUT"
mkdir -p "$OUT"

# Inputs
# The final netlists and SPEF when they exist, else netlists written from the
# placed databases (DEV=1), where the timing itself fails too.
if [ -f "$BUILD/lane_tile/final.v" ] && [ -f "$BUILD/rxdsp/final.v" ] \
    && [ -f "$BUILD/lane_tile/final_ss.spef" ] && [ -f "$BUILD/rxdsp/final_ss.spef" ]; then
  dev=0
  tile_netlist=$BUILD/lane_tile/final.v
  top_netlist=$BUILD/rxdsp/final.v
else
  dev=1
  tile_netlist=$BUILD/flat_timing/dev/lane_tile_place.v
  top_netlist=$BUILD/flat_timing/dev/rxdsp_place.v
  echo "flat_timing_bad: no final layouts, using the placed netlists (DEV=1)"
fi
if [ -f "$BUILD/lane_tile/final.v" ] && [ -f "$BUILD/lane_tile/final_ss.spef" ]; then
  tile_dev=0
else
  tile_dev=1
  echo "flat_timing_bad: no final tile, using the tile after clock tree synthesis (DEV=1)"
fi

# Bad constraints
sed -E 's/-name clk -period 909 /-name clk -period 300 /' flow/rxdsp_func.sdc > "$OUT/short_period.sdc"
cp flow/rxdsp_func.sdc "$OUT/multicycle_stall.sdc"
cat >> "$OUT/multicycle_stall.sdc" <<'SDC'
set_multicycle_path -setup 2 -from [get_cells {u_flow.run_next_reg}]
set_multicycle_path -hold 1 -from [get_cells {u_flow.run_next_reg}]
SDC
cp flow/rxdsp_func.sdc "$OUT/false_path_broadcast.sdc"
cat >> "$OUT/false_path_broadcast.sdc" <<'SDC'
set_false_path -to [get_pins {g_tile[5].u_tile/broadcast[3]_reg/D}]
SDC
sed -E 's/-name clk -period 909 /-name clk -period 300 /' flow/lane_tile_func.sdc > "$OUT/tile_short_period.sdc"
for file in short_period tile_short_period; do
  grep -q -- '-period 300 ' "$OUT/$file.sdc" || { echo "FAIL $file: clock not found in the SDC"; exit 1; }
done

# Parasitics cut short after the header, and parasitics of the clock net alone
for level in lane_tile rxdsp; do
  cat > "$OUT/${level}_header.spef" <<SPEF
*SPEF "ieee 1481-1999"
*DESIGN "$level"
*DATE "1"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY
SPEF
  cp "$OUT/${level}_header.spef" "$OUT/${level}_sparse.spef"
  cat >> "$OUT/${level}_sparse.spef" <<SPEF

*D_NET clk 1.0
*CONN
*P clk I
*CAP
1 clk 1.0
*END
SPEF
done

# One session each, ss and func only
bad_run() {
  local case=$1
  shift
  env "$@" BUILD="$BUILD" OUT="$OUT/$case" CORNERS=ss MODES=func JOBS=1 THREADS=1 \
    flow/flat_timing.sh > "$OUT/$case.log" 2>&1
  echo $? > "$OUT/$case.exit"
}

# The tile alone, as it is and with the short clock, so that the slack check
# is seen to pass first
bad_run tile_baseline DESIGN=lane_tile DEV=$tile_dev DEV_TILE_STAGE=cts &
bad_run tile_short_period DESIGN=lane_tile DEV=$tile_dev DEV_TILE_STAGE=cts FUNC_SDC="$OUT/tile_short_period.sdc"
wait

# The first case also writes the placed netlists that the others read
bad_run short_period DEV=$dev FUNC_SDC="$OUT/short_period.sdc" TILE_NETLIST="$tile_netlist" TOP_NETLIST="$top_netlist"
bad_run multicycle_stall DEV=$dev FUNC_SDC="$OUT/multicycle_stall.sdc" TILE_NETLIST="$tile_netlist" TOP_NETLIST="$top_netlist" &
bad_run false_path_broadcast DEV=$dev FUNC_SDC="$OUT/false_path_broadcast.sdc" TILE_NETLIST="$tile_netlist" TOP_NETLIST="$top_netlist"
wait
bad_run spef_missing DEV=0 TOP_SPEF="$OUT/missing_CORNER.spef" TILE_NETLIST="$tile_netlist" TOP_NETLIST="$top_netlist" &
bad_run spef_header DEV=0 TOP_SPEF="$OUT/rxdsp_header.spef" TILE_SPEF="$OUT/lane_tile_header.spef" \
  TILE_NETLIST="$tile_netlist" TOP_NETLIST="$top_netlist"
wait
bad_run spef_sparse DEV=0 TOP_SPEF="$OUT/rxdsp_sparse.spef" TILE_SPEF="$OUT/lane_tile_sparse.spef" \
  TILE_NETLIST="$tile_netlist" TOP_NETLIST="$top_netlist"

# Each case must exit nonzero, end in FAIL and name its own fault
status=0
baseline=$(grep -E "^ss func fail (stall|broadcast) setup|^ss func (stall|broadcast)_setup_ps " "$OUT/tile_baseline/summary.txt" 2>/dev/null)
if [ "$(echo "$baseline" | grep -c '_setup_ps ')" = 2 ] && ! echo "$baseline" | grep -q ' fail '; then
  echo "PASS tile_baseline: $(echo $baseline)"
else
  echo "FAIL tile_baseline: no positive stall and broadcast setup slack to start from"
  status=1
fi
while read -r case expected; do
  summary=$OUT/$case/summary.txt
  code=$(cat "$OUT/$case.exit" 2>/dev/null || echo none)
  line=$(grep -m1 -E "^ss func fail .*$expected" "$summary" 2>/dev/null)
  if [ "$code" != 0 ] && [ "$(tail -1 "$summary" 2>/dev/null)" = "flat_timing: FAIL" ] && [ -n "$line" ]; then
    echo "PASS $case: ${line:0:200}"
  else
    echo "FAIL $case: exit $code without a line matching '$expected'"
    status=1
  fi
done <<CASES
tile_short_period (stall|broadcast) setup slack -
short_period (stall|broadcast) setup slack -
multicycle_stall exception covers the stall or broadcast \(u_flow\.run_next_reg
false_path_broadcast exception covers the stall or broadcast
spef_missing missing SPEF .*missing_ss\.spef
spef_header Error: .*rxdsp_header\.spef.*syntax error
spef_sparse drivers with loads lack parasitics
CASES
exit $status
