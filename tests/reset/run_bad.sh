#!/bin/bash
# Negative check: run.sh must fail when soft_valid loses its reset
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

copy=$(mktemp -d "${TMPDIR:-/tmp}/reset4_bad.XXXXXX") || exit 1
trap 'rm -rf "$copy"' EXIT
cp -r "$repo/rtl" "$copy/rtl" || exit 1

# soft_valid holds its value in reset instead of clearing
target="$copy/rtl/top_egress.sv"
sed -i "s/soft_valid <= 1'b0;/soft_valid <= soft_valid;/" "$target"
if ! grep -q "soft_valid <= soft_valid;" "$target"; then
  echo "RESET4 BAD FAIL mutation not applied"
  exit 1
fi

RTL_ROOT=$copy "$here/run.sh"
status=$?

if [ $status -ne 0 ]; then
  echo "RESET4 BAD PASS (run.sh failed as expected, exit $status)"
  exit 0
fi
echo "RESET4 BAD FAIL (run.sh passed on the broken RTL)"
exit 1
