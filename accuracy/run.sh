#!/usr/bin/env bash
# Run one accuracy measurement with its log and run time
set -uo pipefail

log=${1:?log file}
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "$(basename "$log" .log) took $(( $(date +%s) - start )) s"
exit "$status"
