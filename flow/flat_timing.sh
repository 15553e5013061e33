#!/usr/bin/env bash
# Flat timing of rxdsp with its lane tiles at both corners and in both modes
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
DEV=${DEV:-0}
if [ "$DEV" = 1 ]; then
  OUT=${OUT:-$BUILD/flat_timing/dev}
else
  OUT=${OUT:-$BUILD/flat_timing}
fi
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
MACRO_LIBS=${MACRO_LIBS:-$PLATFORM_DIR/lib/NLDM/fakeregfile_32x46.lib}
DESIGN=${DESIGN:-rxdsp}
CORNERS=${CORNERS:-ss ff}
MODES=${MODES:-func shift}
JOBS=${JOBS:-2}
THREADS=${THREADS:-1}
TILE_COUNT=${TILE_COUNT:-8}
SKEW_LIMIT_PS=${SKEW_LIMIT_PS:-100}
# Loaded drivers without parasitics, each listed in unannotated.txt
MAX_UNANNOTATED=${MAX_UNANNOTATED:-10}
TIME_LIMIT=${TIME_LIMIT:-3600}

# Sessions and threads
if (( JOBS * THREADS > 2 )); then
  echo "flat_timing: FAIL: JOBS x THREADS is $((JOBS * THREADS)), at most 2 cores may be used"
  exit 1
fi
if [ -z "${CORNERS// }" ] || [ -z "${MODES// }" ]; then
  echo "flat_timing: FAIL: no corner or no mode to run"
  exit 1
fi

# Netlists
# DEV=1 times netlists written from earlier databases (DEV_STAGE for the top,
# DEV_TILE_STAGE for the tile, place by default), without parasitics. It is
# for developing this script only, and its summary says so.
DEV_STAGE=${DEV_STAGE:-place}
DEV_TILE_STAGE=${DEV_TILE_STAGE:-$DEV_STAGE}
DEV_NETLISTS=$BUILD/flat_timing/dev
mkdir -p "$OUT"
if [ "$DEV" = 1 ]; then
  mkdir -p "$DEV_NETLISTS"
  levels="lane_tile:$DEV_TILE_STAGE"
  [ "$DESIGN" = rxdsp ] && levels="$levels rxdsp:$DEV_STAGE"
  for entry in $levels; do
    level=${entry%:*}
    stage=${entry#*:}
    netlist=$DEV_NETLISTS/${level}_$stage.v
    db=$BUILD/$level/$stage.odb
    if [ ! -f "$db" ]; then
      echo "flat_timing: FAIL: missing $db"
      exit 1
    fi
    if [ ! -f "$netlist" ] || [ "$db" -nt "$netlist" ]; then
      printf 'read_db %s\nwrite_verilog %s\n' "$db" "$netlist" > "$DEV_NETLISTS/write_${level}_$stage.tcl"
      openroad -no_init -no_splash -exit -threads 1 "$DEV_NETLISTS/write_${level}_$stage.tcl" \
        > "$DEV_NETLISTS/write_${level}_$stage.log" 2>&1 || {
        tail -5 "$DEV_NETLISTS/write_${level}_$stage.log"
        echo "flat_timing: FAIL: netlist not written from $db"
        exit 1
      }
    fi
  done
  TILE_NETLIST=${TILE_NETLIST:-$DEV_NETLISTS/lane_tile_$DEV_TILE_STAGE.v}
  TOP_NETLIST=${TOP_NETLIST:-$DEV_NETLISTS/rxdsp_$DEV_STAGE.v}
fi
TILE_NETLIST=${TILE_NETLIST:-$BUILD/lane_tile/final.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/rxdsp/final.v}

# Parasitics and constraints, CORNER standing for ss or ff
TILE_SPEF=${TILE_SPEF:-$BUILD/lane_tile/final_CORNER.spef}
TOP_SPEF=${TOP_SPEF:-$BUILD/rxdsp/final_CORNER.spef}
FUNC_SDC=${FUNC_SDC:-flow/${DESIGN}_func.sdc}
SHIFT_SDC=${SHIFT_SDC:-flow/${DESIGN}_shift.sdc}

# One session
run() {
  local corner=$1 mode=$2
  local dir=$OUT/${corner}_$mode
  local sdc netlists top_spef tile_spef
  rm -rf "$dir"
  mkdir -p "$dir"
  sdc=$FUNC_SDC
  [ "$mode" = shift ] && sdc=$SHIFT_SDC
  if [ "$DESIGN" = rxdsp ]; then
    netlists="$TILE_NETLIST $TOP_NETLIST"
    top_spef=${TOP_SPEF//CORNER/$corner}
    tile_spef=${TILE_SPEF//CORNER/$corner}
  else
    netlists=$TILE_NETLIST
    top_spef=${TILE_SPEF//CORNER/$corner}
    tile_spef=
  fi
  local start=$SECONDS
  CORNER=$corner MODE=$mode DESIGN=$DESIGN OUT=$dir DEV=$DEV PLATFORM_DIR=$PLATFORM_DIR \
    MACRO_LIBS="$MACRO_LIBS" NETLISTS="$netlists" SDC=$sdc TOP_SPEF=$top_spef TILE_SPEF=$tile_spef \
    TILE_COUNT=$TILE_COUNT MAX_UNANNOTATED=$MAX_UNANNOTATED SKEW_LIMIT_PS=$SKEW_LIMIT_PS \
    OMP_NUM_THREADS=$THREADS timeout "$TIME_LIMIT" \
    sta -no_init -no_splash -threads "$THREADS" -exit flow/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/exit"
  echo $((SECONDS - start)) > "$dir/seconds"
}

# Sessions, at most JOBS at once
running=0
for corner in $CORNERS; do
  for mode in $MODES; do
    echo "flat_timing: $DESIGN $corner $mode, log $OUT/${corner}_$mode/sta.log"
    run "$corner" "$mode" &
    running=$((running + 1))
    if (( running >= JOBS )); then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Warnings that are known to be harmless
# Tap cells have no timing view and link as black boxes. Liberty warnings of
# the kit are suppressed at the source.
allowed='^Warning [0-9]+: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found\. Creating black box'

# Summary
summary=$OUT/summary.txt
status=0
: > "$summary"
if [ "$DEV" = 1 ]; then
  used=$TILE_NETLIST
  [ "$DESIGN" = rxdsp ] && used="$used $TOP_NETLIST"
  echo "development run: netlists $used, parasitics optional" >> "$summary"
fi
for corner in $CORNERS; do
  for mode in $MODES; do
    dir=$OUT/${corner}_$mode
    run_status=0
    if [ -f "$dir/summary.txt" ]; then
      grep -v '^result ' "$dir/summary.txt" | sed "s/^/$corner $mode /" >> "$summary"
    else
      echo "$corner $mode fail no summary written" >> "$summary"
    fi
    echo "$corner $mode seconds $(cat "$dir/seconds" 2>/dev/null)" >> "$summary"
    code=$(cat "$dir/exit" 2>/dev/null || echo none)
    if [ "$code" != 0 ]; then
      echo "$corner $mode fail sta exit $code" >> "$summary"
      run_status=1
    fi
    if ! grep -qx 'result PASS' "$dir/summary.txt" 2>/dev/null; then
      run_status=1
    fi
    if grep -qE '^(Error|\[ERROR)' "$dir/sta.log"; then
      grep -E '^(Error|\[ERROR)' "$dir/sta.log" | head -5 | sed "s/^/$corner $mode fail /" >> "$summary"
      run_status=1
    fi
    warnings=$(grep -E '^(Warning|\[WARNING)' "$dir/sta.log" | grep -vE "$allowed")
    if [ -n "$warnings" ]; then
      echo "$warnings" | head -5 | sed "s/^/$corner $mode fail /" >> "$summary"
      echo "$corner $mode fail $(echo "$warnings" | wc -l) warnings in $dir/sta.log" >> "$summary"
      run_status=1
    fi
    echo "$corner $mode result $([ $run_status = 0 ] && echo PASS || echo FAIL)" >> "$summary"
    [ $run_status = 0 ] || status=1
  done
done
if [ $status = 0 ]; then
  echo "flat_timing: PASS" >> "$summary"
else
  echo "flat_timing: FAIL" >> "$summary"
fi
grep -E ' (fail|result) |_ps |^flat_timing' "$summary" | grep -E 'fail|result|setup_ps|hold_ps|wns|skew_all|skew_ports|^flat_timing'
exit $status
