#!/usr/bin/env bash
# The strict report must fail each bad copy of the top's stitched database
# or constraints on the fault that it carries. Run with the top's level
# environment (make report-bad).
set -uo pipefail
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build}
source_db=$BUILD/rxdsp/stitch.odb
scratch=$(mktemp -d /tmp/report_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
openroad="openroad -no_init -no_splash -exit"

if [ ! -f "$source_db" ]; then
  echo "FAIL report_bad: no $source_db"
  exit 1
fi

status=0
while read -r case expected; do
  mkdir -p "$scratch/$case"
  sdc=$scratch/$case/constraints.sdc
  cp "$SDC" "$sdc"
  cp "$source_db" "$scratch/$case/stitch.odb"
  case $case in
    soft_out_unconstrained)
      # The soft symbol outputs lose their output delays
      sed -i '/\$soft_out$/d' "$sdc"
      ;;
    port_misspelt)
      echo 'set_input_delay 0 -clock clk [get_ports stokes_dta*]' >> "$sdc"
      ;;
    sram_supply_open)
      IN=$source_db OUT=$scratch/$case/stitch.odb $openroad tests/cases/report_bad/make_bad.tcl \
        > "$scratch/$case/make.log" 2>&1 || { tail -5 "$scratch/$case/make.log"; echo "FAIL $case: bad copy not written"; status=1; continue; }
      ;;
  esac
  OUT=$scratch/$case SDC=$sdc STAGE=stitch STRICT=1 $openroad flow/report.tcl > "$scratch/$case/report.log" 2>&1
  report_status=$?
  line=$(grep -m1 -F "$expected" "$scratch/$case/report.log")
  if [ "$report_status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $case: $line"
  else
    echo "FAIL $case: report exited $report_status without \"$expected\""
    tail -5 "$scratch/$case/report.log"
    status=1
  fi
done <<CASES
soft_out_unconstrained report: check_setup is not clean
port_misspelt matches nothing
sram_supply_open has no supply net
CASES
exit $status
