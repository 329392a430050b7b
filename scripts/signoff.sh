#!/usr/bin/env bash
# Full sign-off of the built level: the sign-off command in every mode and corner, and beside it the project's
# own checks. An own check that fails counts as open where signoff/pending holds a row under its name.
set -u
cd "$(dirname "$0")/.."

# A dry run of make signoff still runs this script through the recipe's $(MAKE) lines, and the own checks'
# inner makes would then only print their commands and pass, so it is refused.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ "$flags" != -* && "$flags" == *n* ]]; then
    echo "signoff.sh: refused under make -n (MAKEFLAGS '$MAKEFLAGS'), whose inner makes would only print their commands"
    exit 1
fi

# The base revision by default; tsu_800 signs off the ECO revision and points the own checks at its build
config=${1:-tsu}
case "$config" in
    tsu) ;;
    tsu_800)
        eco=build/tsu_800
        export SCAN_DESIGN=$eco/final.v XCHECK_NETLIST=$eco/final.v CHAIN_NETLIST=$eco/final.v
        export SLVT_DESIGN=$eco/final.odb POWER_DESIGN=$eco/final.odb TSU_BUILD_DIR=$eco TSU_CLK_PERIOD=1250
        ;;
    *)
        echo "signoff.sh: no revision $config"
        exit 2
        ;;
esac
log_dir=build/signoff_logs_$config
# Each revision's own checks write to a folder of their own, so both can run at once
export CHECKS=build/checks/$config
mkdir -p "$log_dir"
checks="scan-check scan-check-bad xcheck xcheck-netlist xcheck-bad powerup-check powerup-bad assert-check assert-check-bad slvt-check utilization-check chain-check power-check clock-report"
[ "$config" = tsu_800 ] && checks="$checks eco-limits eco-limits-bad"

# Own checks, one after another, beside the sign-off command
(
    for check in $checks; do
        if make --no-print-directory "$check" > "$log_dir/$check.log" 2>&1; then
            echo pass > "$log_dir/$check.status"
        else
            echo fail > "$log_dir/$check.status"
        fi
    done
) &
own_pid=$!

# SIGNOFF_RECORD=1 writes this run's figures to runs/signoff.csv, for a run whose figures are to be kept
options=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && options=(--record)
# SIGNOFF_RELEASE=1 judges the run by the release bars, under which nothing may stand open
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && options+=(--release)
signoff run "signoff/$config.toml" "${options[@]}" 2>&1 | tee "$log_dir/signoff.log"
verdict=$(tail -n 1 "$log_dir/signoff.log")
wait $own_pid

passed=()
open=()
failed=()
for check in $checks; do
    echo "=== $check"
    tail -n 8 "$log_dir/$check.log"
    status=$(cat "$log_dir/$check.status" 2>/dev/null || echo fail)
    if [ "$status" = pass ]; then
        passed+=("$check")
    elif grep -q "^$check[[:space:]]" signoff/pending 2>/dev/null; then
        open+=("$check")
    else
        failed+=("$check")
    fi
done

echo "sign-off command: $verdict"
echo "own checks passed: ${passed[*]:-none}"
echo "own checks open: ${open[*]:-none}"
echo "own checks failed: ${failed[*]:-none}"
case "$verdict" in
    "SIGNOFF PASS"*) ;;
    "SIGNOFF OPEN"*) ;;
    *) exit 1 ;;
esac
[ ${#failed[@]} -eq 0 ]
