#!/usr/bin/env bash
# Continuous-integration steps: each runs to the end, and the summary counts them.
# Usage: scripts/ci.sh [STEP...]   (default: every step)
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
mkdir -p build/ci
ci_start=$(date +%s)
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    echo "== $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    tail -n 4 "$log"
    if [ $status -eq 0 ]; then
        echo "== $name passed in $seconds s"
        passed=$((passed + 1))
    else
        echo "== $name FAILED (exit $status) in $seconds s; log $log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
    return $status
}

# Steps on the routed block fail at once where the flow step failed, rather
# than start the flow again through make.
flow_failed=0
after_route() {
    if [ $flow_failed -ne 0 ]; then
        echo "== $1 FAILED: not run, since the flow step failed"
        failed=$((failed + 1))
        failures+=("$1")
        return 1
    fi
    step "$@"
}

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
    steps=(lint function flow slack routed equiv equiv_route equiv_eco early floorplan)
fi

for name in "${steps[@]}"; do
    case $name in
        lint)        step lint make lint ;;
        function)    step function sh -c "make eco_source && signoff run signoff/viola_hpr_eco.toml -j $THREADS --only lock,design,bench,mutants,coverage --out build/signoff/ci-function" ;;
        flow)        step flow make eco THREADS="$THREADS" || flow_failed=1 ;;
        slack)       step slack python3 scripts/check_slack.py --scene func/SS build/flow/place/place.log signoff/pending ;;
        routed)      after_route routed make check_route THREADS="$THREADS" ;;
        equiv)       step equiv make equiv THREADS="$THREADS" ;;
        equiv_route) after_route equiv_route make equiv_route THREADS="$THREADS" ;;
        equiv_eco)   after_route equiv_eco make equiv_eco THREADS="$THREADS" ;;
        early)       step early make early ;;
        floorplan)   after_route floorplan make check_floorplan ;;
        *)           echo "unknown step $name"; failed=$((failed + 1)); failures+=("$name") ;;
    esac
done

echo "== all steps in $(( $(date +%s) - ci_start )) s"
if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
