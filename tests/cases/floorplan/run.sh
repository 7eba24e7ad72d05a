#!/bin/sh
# The bad partition must fail the floorplan check, each fault for its own reason.
set -u
here=$(dirname "$0")
tech=${TECH_DIR:-build/tech}
output=$(python3 scripts/check_floorplan.py --level filter_bank \
  --def "$here/bad_bank.def" --floorplan-def "$here/bad_bank.def" \
  --lef-list "$tech/lef.txt" --config flow/filter_bank/config.tcl --tech "$tech/tech.tcl")
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "floorplan case: the check passed a bad partition"
  exit 1
fi
for fault in "utilization 28.9% outside" "inside the keep-out of u_sram0" \
  "u_sram2 has no sram facing" "lookup_valid\[0\] on the south edge" \
  "chain 2 does not start at scan_in\[2\]" "scan flops on no chain" "beyond 30 um of a tap"; do
  if ! echo "$output" | grep -q "FAIL.*$fault"; then
    echo "floorplan case: no fault '$fault'"
    exit 1
  fi
done
echo "floorplan case: PASS (the bad partition fails as expected)"
