#!/usr/bin/env bash
# Hand-off Liberty of rxdsp against flat timing of the same layout
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/liberty_check}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
MACRO_LIBS=${MACRO_LIBS:-$PLATFORM_DIR/lib/NLDM/fakeregfile_32x46.lib}
CORNERS=${CORNERS:-ss ff}
JOBS=${JOBS:-2}
THREADS=${THREADS:-2}
TIME_LIMIT=${TIME_LIMIT:-3600}
# The hold uncertainty, since a view that is off by more can hide a hold miss at the chip top
TOLERANCE_PS=${TOLERANCE_PS:-8}

# Inputs, CORNER standing for ss or ff
LIBERTY=${LIBERTY:-$BUILD/rxdsp/views/rxdsp_CORNER.lib}
EARLY_LIBERTY=${EARLY_LIBERTY:-$BUILD/rxdsp/views/rxdsp_CORNER_early.lib}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/rxdsp/final.v}
TILE_NETLIST=${TILE_NETLIST:-$BUILD/lane_tile/final.v}
TOP_SPEF=${TOP_SPEF:-$BUILD/rxdsp/final_CORNER.spef}
TILE_SPEF=${TILE_SPEF:-$BUILD/lane_tile/final_CORNER.spef}
SDC=${SDC:-flow/liberty_check.sdc}

# Ports, a few of each interface: both ends of each data bus, its handshake and the resets
PORTS=${PORTS:-"stokes_data[0] stokes_data[127] stokes_data[255] stokes_valid stokes_ready
  soft_ready soft_data[0] soft_data[128] soft_data[255] soft_valid
  s_axi_awaddr[2] s_axi_awvalid s_axi_wdata[0] s_axi_wdata[31] s_axi_arvalid s_axi_rready
  s_axi_awready s_axi_rdata[0] s_axi_rdata[31] s_axi_bvalid s_axi_rvalid
  rst_n aresetn"}

if (( JOBS * THREADS > 4 )); then
  echo "liberty_check: FAIL: JOBS x THREADS is $((JOBS * THREADS)), at most 4 cores may be used"
  exit 1
fi
if [ -z "${CORNERS// }" ]; then
  echo "liberty_check: FAIL: no corner to run"
  exit 1
fi
rm -rf "$OUT"
mkdir -p "$OUT"

# One session
run() {
  local view=$1 corner=$2
  local start=$SECONDS
  CORNER=$corner VIEW=$view OUT=$OUT PLATFORM_DIR=$PLATFORM_DIR MACRO_LIBS="$MACRO_LIBS" \
    LIBERTY=$LIBERTY EARLY_LIBERTY=$EARLY_LIBERTY TOP_NETLIST=$TOP_NETLIST TILE_NETLIST=$TILE_NETLIST \
    TOP_SPEF=$TOP_SPEF TILE_SPEF=$TILE_SPEF SDC=$SDC PORTS="$PORTS" OMP_NUM_THREADS=$THREADS \
    timeout "$TIME_LIMIT" sta -no_init -no_splash -threads "$THREADS" -exit flow/liberty_check.tcl \
    > "$OUT/${view}_$corner.log" 2>&1
  echo $? > "$OUT/${view}_$corner.exit"
  echo $((SECONDS - start)) > "$OUT/${view}_$corner.seconds"
}

# The views take seconds, the flat sessions minutes, at most JOBS at once
for corner in $CORNERS; do
  run liberty "$corner"
done
running=0
for corner in $CORNERS; do
  echo "liberty_check: flat $corner, log $OUT/flat_$corner.log"
  run flat "$corner" &
  running=$((running + 1))
  if (( running >= JOBS )); then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Comparison
# Every port and check must be found on both sides, and no session may
# report an error or warn beyond the kit's known Liberty warnings.
allowed='^Warning [0-9]+: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found\. Creating black box'
summary=$OUT/summary.txt
status=0
: > "$summary"
echo "tolerance_ps $TOLERANCE_PS" >> "$summary"
for corner in $CORNERS; do
  for view in liberty flat; do
    code=$(cat "$OUT/${view}_$corner.exit" 2>/dev/null || echo none)
    [ "$code" = 0 ] || { echo "$corner fail $view session exit $code" >> "$summary"; status=1; }
    warnings=$(grep -E '^(Warning|\[WARNING|Error|\[ERROR)' "$OUT/${view}_$corner.log" | grep -vE "$allowed")
    if [ -n "$warnings" ]; then
      echo "$warnings" | head -5 | sed "s/^/$corner fail $view /" >> "$summary"
      status=1
    fi
    echo "$corner $view seconds $(cat "$OUT/${view}_$corner.seconds" 2>/dev/null)" >> "$summary"
  done
  awk -F'\t' -v corner="$corner" -v tolerance="$TOLERANCE_PS" -v ports="$(echo $PORTS)" '
    BEGIN {
      bad = 0
      split(ports, list, " ")
    }
    FNR == 1 { side = (FILENAME ~ /liberty_[a-z]+\.tsv$/) ? "liberty" : "flat" }
    {
      if ($1 == "error") { print corner " fail " side " " $2; bad = 1; next }
      if (NF != 5 || $3 !~ /^-?[0-9]+\.[0-9]$/) { print corner " fail unparsed " side " line: " $0; bad = 1; next }
      value[side, $1, $2] = $3
      endpoint[side, $1, $2] = $5
    }
    END {
      split("setup hold output_max output_min", checks, " ")
      for (number = 1; number in list; number++) {
        port = list[number]
        measured = 0
        for (check_number = 1; check_number <= 4; check_number++) {
          check = checks[check_number]
          on_liberty = ("liberty", port, check) in value
          on_flat = ("flat", port, check) in value
          if (!on_liberty && !on_flat) continue
          measured = 1
          if (!on_liberty || !on_flat) {
            print corner " fail " port " " check " found on one side only"
            bad = 1
            continue
          }
          difference = value["liberty", port, check] - value["flat", port, check]
          verdict = (difference > tolerance || difference < -tolerance) ? "fail" : "ok"
          if (verdict == "fail") bad = 1
          printf "%s %s %s %s liberty %.1f flat %.1f difference %.1f (%s)\n", corner, verdict, port, check,
            value["liberty", port, check], value["flat", port, check], difference, endpoint["flat", port, check]
        }
        if (!measured) {
          print corner " fail " port " not measured"
          bad = 1
        }
      }
      exit bad
    }' "$OUT/liberty_$corner.tsv" "$OUT/flat_$corner.tsv" >> "$summary" 2>&1 || status=1
done
if [ $status = 0 ]; then
  echo "liberty_check: PASS" >> "$summary"
else
  echo "liberty_check: FAIL" >> "$summary"
fi
cat "$summary"
exit $status
