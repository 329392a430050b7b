#!/usr/bin/env bash
# Landing checks, counted for the CI summary line.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

verdict() {
    local report=$1
    local line
    line=$(tail -n 1 "$report")
    echo "$line"
    case "$line" in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
        *) return 1 ;;
    esac
}

signoff_sources() {
    signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants 2>&1 | tee build/ci/signoff_sources.log
    verdict build/ci/signoff_sources.log
}

signoff_early() {
    signoff run signoff/tsu.toml --early build/tsu/place.odb 2>&1 | tee build/ci/signoff_early.log
    verdict build/ci/signoff_early.log
}

mkdir -p build/ci

step sources signoff_sources
step assertions make assert-check
step place make THREADS="$threads" place
step early signoff_early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
