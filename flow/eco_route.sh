#!/usr/bin/env bash
# ECO detailed routing with retries
set -euo pipefail
openroad=$1
pins=""

# Route again after each pin that the router finds without an access point, with that pin's net also
# taken off. On a routed block the router can stop with DRT-1231 on a net that the ECO did not touch.
for attempt in 1 2 3 4 5 6 7 8; do
  log=$LOGS_DIR/eco_detail_route_$attempt.log
  if ECO_CLEAR_PINS=$pins $openroad flow/eco_detail_route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  tail -20 "$log"
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "ECO detailed routing failed in attempt $attempt, see $log"
    exit 1
  fi
  echo "ECO detailed routing attempt $attempt stopped at $pin, routing its net again as well"
  pins="$pins $pin"
done
echo "ECO detailed routing failed after $attempt attempts"
exit 1
