#!/usr/bin/env bash
# The floorplan check must fail each bad copy on the item that it breaks
set -uo pipefail
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build}
scratch=$(mktemp -d /tmp/floorplan_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
openroad="openroad -no_init -no_splash -exit"

# Newest placed database of a level
placed() {
  ls -t "$BUILD/$1/place.odb" "$BUILD/$1/stitch.odb" 2>/dev/null | head -1
}

status=0
while read -r level top_layer case expected; do
  source_db=$(placed "$level")
  if [ -z "$source_db" ]; then
    echo "FAIL $case: no placed database for $level"
    status=1
    continue
  fi
  if ! IN=$source_db OUT=$scratch/$case.odb CASE=$case $openroad tests/cases/floorplan/make_bad.tcl \
      > "$scratch/$case.make.log" 2>&1; then
    tail -5 "$scratch/$case.make.log"
    echo "FAIL $case: bad copy not written"
    status=1
    continue
  fi
  LEVEL=$level DB=$scratch/$case.odb FLOORPLAN_DB=$BUILD/$level/floorplan.odb TOP_LAYER=$top_layer \
    $openroad flow/check_floorplan.tcl > "$scratch/$case.log" 2>&1
  check_status=$?
  line=$(grep "^FAIL $expected " "$scratch/$case.log")
  if [ "$check_status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $case: $line"
  else
    echo "FAIL $case: check exited $check_status without FAIL $expected"
    grep -E "^(PASS|FAIL) " "$scratch/$case.log"
    status=1
  fi
done <<CASES
rxdsp M7 tile_mirrored tile_orientation
rxdsp M7 pin_on_west_edge pins_soft
rxdsp M7 sram_unmirrored sram_orientation
rxdsp M7 sram_halo_dropped sram_halo
lane_tile M5 chain_split scan_chains
lane_tile M5 signal_above_top_layer routing_layers
CASES
exit $status
