#!/bin/sh
# The log hook must stop on each bad excerpt and let the clean one pass.
set -u
here=$(dirname "$0")
for log in "$here/unmatched_constraint.log" "$here/floating_supply.log" "$here/routing_overflow.log" \
  "$here/overflow_beyond_tracks.log"; do
  if python3 "$here/../check_log.py" "$log"; then
    echo "log case: $log passed"
    exit 1
  fi
done
python3 "$here/../check_log.py" "$here/clean.log" || exit 1
python3 "$here/../check_log.py" "$here/accepted_overflow.log" || exit 1
echo "log case: PASS"
