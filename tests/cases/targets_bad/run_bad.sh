#!/usr/bin/env bash
# Every target check must fail on a bad copy of its input
set -uo pipefail
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cases=tests/cases/targets_bad
scratch=${TARGETS_OUT:-$BUILD/targets}/bad
rm -rf "$scratch"
mkdir -p "$scratch"
openroad="openroad -no_init -no_splash -exit -threads 2"
status=0

# bad_copy CASE SOURCE odb|v: writes $scratch/CASE.odb or $scratch/CASE.v
bad_copy() {
  local output=OUT
  if [ "$3" = v ]; then
    output=OUT_V
  fi
  if ! env CASE="$1" IN="$2" $output="$scratch/$1.$3" $openroad $cases/make_bad.tcl \
      > "$scratch/$1.make.log" 2>&1; then
    tail -5 "$scratch/$1.make.log"
    echo "FAIL $1: bad copy not written"
    status=1
    return 1
  fi
}

# expect CASE ITEM COMMAND...: the command exits nonzero and prints FAIL ITEM
expect() {
  local name=$1 item=$2
  shift 2
  "$@" > "$scratch/$name.log" 2>&1
  local check_status=$?
  local line
  line=$(grep -m1 "^FAIL $item " "$scratch/$name.log")
  if [ $check_status -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $name: $line"
  else
    echo "FAIL $name: check exited $check_status without FAIL $item"
    grep -E '^(PASS|FAIL) ' "$scratch/$name.log"
    status=1
  fi
}

for source in lane_tile/floorplan.odb lane_tile/place.odb rxdsp/place.odb; do
  if [ ! -f "$BUILD/$source" ]; then
    echo "FAIL: no $BUILD/$source to copy"
    exit 1
  fi
done

# Layout
bad_copy utilization_low "$BUILD/lane_tile/floorplan.odb" odb &&
  expect utilization_low utilization_lane_tile env LEVEL=lane_tile DB="$scratch/utilization_low.odb" \
    $openroad flow/targets/utilization.tcl
bad_copy channel_15um "$BUILD/rxdsp/place.odb" odb &&
  expect channel_15um channels env DB="$scratch/channel_15um.odb" $openroad flow/targets/channels.tcl
bad_copy slvt_over "$BUILD/lane_tile/place.odb" odb &&
  expect slvt_over slvt_lane_tile env LEVEL=lane_tile DB="$scratch/slvt_over.odb" $openroad flow/targets/slvt.tcl
bad_copy outline_square "$BUILD/rxdsp/place.odb" odb &&
  expect outline_square outline env DB="$scratch/outline_square.odb" $openroad flow/targets/outline.tcl
bad_copy pin_off_center "$BUILD/rxdsp/place.odb" odb &&
  expect pin_off_center pins_rxdsp env LEVEL=rxdsp DB="$scratch/pin_off_center.odb" $openroad flow/targets/pin_sides.tcl
expect outline_missing outline env DB="$scratch/none.odb" $openroad flow/targets/outline.tcl

# Clock slew against a limit that the unbuffered placed tree cannot meet
expect clock_slew_over clock_slew_lane_tile_func_ss env LEVEL=lane_tile OUT="$BUILD/lane_tile" \
  FLOW_DIR="$PWD/flow" PLATFORM_DIR="$PLATFORM_DIR" THREADS=2 MACRO_LEFS= MACRO_LIBS_SS= \
  MODE=func CORNER=ss DB="$BUILD/lane_tile/place.odb" SDC=$cases/limit.sdc SPEF=$cases/header.spef \
  $openroad flow/targets/clock_slew.tcl

# IR drop reports
expect ir_over ir_drop env TILE_REPORT=$cases/report_tile.json TOP_REPORT=$cases/report_top_over.json \
  python3 flow/targets/ir_drop.py
expect ir_error ir_drop env TILE_REPORT=$cases/report_tile.json TOP_REPORT=$cases/report_top_error.json \
  python3 flow/targets/ir_drop.py
expect ir_missing ir_drop env TILE_REPORT=$cases/report_tile.json TOP_REPORT="$scratch/none.json" \
  python3 flow/targets/ir_drop.py
if TILE_REPORT=$cases/report_tile.json TOP_REPORT=$cases/report_top.json python3 flow/targets/ir_drop.py \
    > "$scratch/ir_within.log" 2>&1; then
  echo "PASS ir_within: $(grep '^PASS' "$scratch/ir_within.log")"
else
  echo "FAIL ir_within: the reports within the limit do not pass"
  cat "$scratch/ir_within.log"
  status=1
fi

# Netlists written from the placed databases, the top with one fault each
bad_copy netlist "$BUILD/lane_tile/place.odb" v
netlist_check() {
  local name=$1 item=$2 script=$3
  bad_copy "$name" "$BUILD/rxdsp/place.odb" v &&
    expect "$name" "$item" env TARGETS_OUT="$scratch/$name" PLATFORM_DIR="$PLATFORM_DIR" \
      TILE_NETLIST="$scratch/netlist.v" TOP_NETLIST="$scratch/$name.v" python3 flow/targets/$script
}
netlist_check phase_extra_flop phase_loop phase_loop.py
netlist_check lane_extra_flop lane_input lane_paths.py
netlist_check metric_extra_flop lane_metric lane_paths.py
netlist_check ungated_pair_sum clock_gates clock_gates.py
expect netlist_missing phase_loop env TARGETS_OUT="$scratch/missing" TILE_NETLIST="$scratch/netlist.v" \
  TOP_NETLIST="$scratch/none.v" python3 flow/targets/phase_loop.py

# The runner fails a check that gives no verdict
expect runner_no_verdict runner_no_verdict flow/targets/run_check.sh "$scratch" runner_no_verdict env true

exit $status
