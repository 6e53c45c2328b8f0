#!/bin/sh
# Case runs of the testbench
set -u

if [ $# -lt 7 ]; then
    echo "play-cases: FAIL expected LABEL BENCH LOG_DIR PERIOD_NS TIME_LIMIT FAILING TEST:CASE..."
    exit 2
fi
label=$1
bench=$2
log_dir=$3
period_ns=$4
time_limit=$5
failing=$6
shift 6

# Checks of the logs, as CASE:CHECK, with the checker and the run that calibrates the probe
checks=${CASES_CHECKS:-}
checker=${CASES_CHECKER:-python3 scripts/check_case_runs.py}
calibration=${CASES_CALIBRATION:-}
case_dir=${CASES_CASE_DIR:-tests/cases}
check_limit=${CASES_CHECK_LIMIT:-120}

# Clear the logs of earlier runs, so that no check reads a stale one
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/verdicts
verdicts=$log_dir/verdicts
: > "$verdicts"

if [ ! -x "$bench" ]; then
    echo "$label: FAIL no testbench at $bench"
    exit 1
fi

# A name in FAILING must fail: CASE for its bench run or any of its checks, CASE.CHECK for that check. With
# FAILING set to none every run and check must pass, and otherwise the other verdicts are only reported.
named() {
    case ",$failing," in
        *",$1,"*) return 0 ;;
    esac
    return 1
}

total=$#
number=0
status=0
for run in "$@"; do
    test=${run%%:*}
    name=${run#*:}
    number=$((number + 1))
    log=$log_dir/$name.log
    echo "$label: run $number of $total, +test=$test +case=$name +period_ns=$period_ns"

    # Play the case under a time limit
    start=$(date +%s%N)
    timeout "$time_limit" "$bench" +test="$test" +case="$name" +period_ns="$period_ns" +dot_table > "$log" 2>&1
    code=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    seconds=$(printf '%d.%02d' $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
    grep "^FIGURE" "$log"

    # Take the verdict from the exit status and the bench's own verdict line
    # A bench that cannot read the case or the test name fails too, but that says nothing of the RTL.
    if [ "$code" -eq 124 ]; then
        verdict=none
        reason="no verdict within the time limit of $time_limit s"
    elif grep -qE "^ERROR .*(is missing a file|larger than the testbench arrays|has fewer than 8 lines|unknown test|identification file)" "$log"; then
        verdict=none
        reason="the testbench could not play the case"
    elif [ "$code" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
        verdict=pass
    elif [ "$code" -ne 0 ] && grep -q "^BENCH FAIL" "$log" && grep -q "^ERROR" "$log"; then
        verdict=fail
    else
        verdict=none
        reason="no verdict line (exit $code)"
    fi
    echo "$name $verdict" >> "$verdicts"

    # Show how a failing run failed
    if [ "$verdict" = fail ]; then
        grep "^ERROR" "$log" | head -n 6
        grep "^BENCH FAIL" "$log"
    elif [ "$verdict" = none ]; then
        tail -n 8 "$log"
    fi

    # Report the bench verdict, which a check of the case may still turn
    if [ "$verdict" = none ]; then
        echo "$label: FAIL $name: $reason, log $log"
        status=1
    elif [ "$failing" = none ] && [ "$verdict" = fail ]; then
        echo "$label: FAIL $name failed in $seconds s, log $log"
        status=1
    elif [ "$failing" = none ]; then
        echo "$label: $name PASS in $seconds s"
    else
        echo "$label: $name bench run ${verdict}ed in $seconds s"
    fi
done

# Check the logs once every run has played, so that a check may read the log of another run
for entry in $checks; do
    name=${entry%%:*}
    check=${entry#*:}
    if ! grep -q "^$name " "$verdicts"; then
        echo "$label: FAIL check $check of $name has no run of $name"
        status=1
        continue
    fi
    check_log=$log_dir/$name.$check.log
    timeout "$check_limit" $checker "$check" --case "$case_dir/$name" --log "$log_dir/$name.log" \
        --calibration "$log_dir/$calibration.log" --label "$label" > "$check_log" 2>&1
    code=$?
    cat "$check_log"
    case $code in
        0) verdict=pass ;;
        1) verdict=fail ;;
        124) verdict=none; echo "$label: check $check of $name gave no verdict within $check_limit s" ;;
        *) verdict=none ;;
    esac
    echo "$name.$check $verdict" >> "$verdicts"
    if [ "$verdict" = none ] && { [ "$failing" = none ] || named "$name.$check"; }; then
        echo "$label: FAIL check $check of $name could not judge the run (exit $code), log $check_log"
        status=1
    elif [ "$failing" = none ] && [ "$verdict" = fail ]; then
        echo "$label: FAIL check $check of $name failed, log $check_log"
        status=1
    elif [ "$failing" != none ]; then
        echo "$label: check $check of $name: $verdict"
    fi
done

# Judge every name in FAILING
# A case fails by its bench run, or by one of its checks where the bench run passed. The checks of a run that
# stopped early cannot read its log, so they are not judged then.
for item in $(echo "$failing" | tr ',' ' '); do
    [ "$item" = none ] && continue
    case $item in
        *.*)
            found=$(grep "^$item " "$verdicts" | cut -d' ' -f2)
            ;;
        *)
            found=$(grep "^$item " "$verdicts" | cut -d' ' -f2)
            if [ "$found" = pass ]; then
                found=$(grep "^$item\." "$verdicts" | cut -d' ' -f2 | sort -u | tr '\n' ' ')
                [ -z "$found" ] && found=pass
            fi
            ;;
    esac
    case " $found " in
        "  ") echo "$label: FAIL $item must fail, but no run or check gives it a verdict"; status=1 ;;
        *" fail "*) echo "$label: $item failed as it must" ;;
        *" none "*) echo "$label: FAIL $item must fail, but it was not judged"; status=1 ;;
        *) echo "$label: FAIL $item passed, where it must fail"; status=1 ;;
    esac
done
exit $status
