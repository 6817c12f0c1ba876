#!/usr/bin/env bash
# Runs one flow stage: logs its output and records its wall time and peak memory.
# Usage: scripts/run_stage.sh STAGE LOG command...
set -o pipefail
stage=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
/usr/bin/time -f '%M' -o "${log%.log}.memory" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
peak=$(( $(tail -n 1 "${log%.log}.memory" 2>/dev/null || echo 0) / 1024 ))
printf '%s %d s exit %d peak %d MB\n' "$stage" "$seconds" "$status" "$peak" | tee "${log%.log}.time"
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
fi
exit $status
