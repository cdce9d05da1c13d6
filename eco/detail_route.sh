#!/usr/bin/env bash
# Detailed routing with retries
set -euo pipefail
openroad=$1
log_prefix=$2
pins=""

# Route again after each pin that the router finds without an access point, with that pin's net also
# taken off. On a routed block the router can stop with DRT-1231 on a net that the ECO did not touch.
for attempt in 1 2 3 4 5 6 7 8; do
  log=${log_prefix}_$attempt.log
  if ECO_CLEAR_PINS=$pins $openroad eco/detail_route.tcl > "$log" 2>&1; then
    tail -5 "$log"
    exit 0
  fi
  tail -20 "$log"
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "Detailed routing failed in attempt $attempt, see $log"
    exit 1
  fi
  echo "Detailed routing attempt $attempt stopped at $pin, routing its net again as well"
  pins="$pins $pin"
done
echo "Detailed routing failed after $attempt attempts"
exit 1
