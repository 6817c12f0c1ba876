#!/usr/bin/env bash
# Runs one flow stage: logs its output and records its wall time.
# Usage: scripts/run_stage.sh STAGE LOG command...
set -o pipefail
stage=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
printf '%s %d s exit %d\n' "$stage" "$seconds" "$status" | tee "${log%.log}.time"
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
fi
exit $status
