#!/bin/sh
# Netlists that the cell checks must refuse.
set -u
here=$(dirname "$0")
tech=${TECH_DIR:-build/tech}
if python3 scripts/slvt_share.py "$here/slvt_heavy.v"; then
  echo "netlist case: an SLVT share of 75% passed"
  exit 1
fi
if python3 scripts/cell_counts.py --level case --netlist "$here/stray_async_flop.v" \
  --lef-list "$tech/lef.txt" --rtl rtl/common/reset_sync.sv; then
  echo "netlist case: an asynchronous flop outside a reset synchronizer passed"
  exit 1
fi
echo "netlist case: PASS (both netlists fail as expected)"
