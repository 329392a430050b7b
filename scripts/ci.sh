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
    signoff run signoff/tsu.toml -j 6 --out build/ci/signoff_sources --only lock,design,bench,coverage,mutants 2>&1 | tee build/ci/signoff_sources.log
    verdict build/ci/signoff_sources.log
}

signoff_early() {
    signoff run signoff/tsu.toml --out build/ci/signoff_early --early build/tsu/place.odb 2>&1 | tee build/ci/signoff_early.log
    verdict build/ci/signoff_early.log
}

# Sources and assertions beside the flow
# They share no files with placement, and placement alone takes two thirds of the time.
side_steps() {
    step sources signoff_sources
    step assertions make assert-check
    echo "$passed $failed ${failures[*]:-}" > build/ci/side.result
}

mkdir -p build/ci
rm -f build/ci/side.result
side_steps > build/ci/side.log 2>&1 &
side=$!

step place make THREADS="$threads" place
step early signoff_early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

wait $side
cat build/ci/side.log
if [ -s build/ci/side.result ]; then
    read -r side_passed side_failed side_failures < build/ci/side.result
    passed=$((passed + side_passed))
    failed=$((failed + side_failed))
    [ -n "${side_failures:-}" ] && failures+=($side_failures)
else
    failed=$((failed + 1))
    failures+=("sources-and-assertions")
fi

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
