#!/usr/bin/env bash
# The second route ECO round's guide check must find a net whose M1 and M2
# guides lie in neighbouring gcells split, and join it by copying its
# guides one layer up. Runs on any database of the kit (the tile's stitched
# one by default), with a net made for the test.
set -uo pipefail
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build}
DB=${DB:-$BUILD/lane_tile/stitch.odb}
if [ ! -f "$DB" ]; then
  echo "eco_guides: FAIL: no database $DB"
  exit 1
fi
log=$(mktemp)
TOP_LAYER=M5 DB=$DB openroad -no_init -no_splash -exit tests/cases/eco_guides/bad.tcl > "$log" 2>&1
status=$?
grep "^eco_guides\|^eco2" "$log"
rm -f "$log"
exit $status
