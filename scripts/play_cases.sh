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
mkdir -p "$log_dir"

if [ ! -x "$bench" ]; then
    echo "$label: FAIL no testbench at $bench"
    exit 1
fi

# A case named in FAILING must fail. With FAILING set to none every case must pass, and otherwise the verdicts of
# the other cases are only reported.
total=$#
number=0
status=0
for run in "$@"; do
    test=${run%%:*}
    name=${run#*:}
    number=$((number + 1))
    log=$log_dir/$name.log
    case ",$failing," in
        *",$name,"*) wanted=fail ;;
        ",none,") wanted=pass ;;
        *) wanted=any ;;
    esac
    echo "$label: run $number of $total, +test=$test +case=$name +period_ns=$period_ns"

    # Play the case under a time limit
    start=$(date +%s%N)
    timeout "$time_limit" "$bench" +test="$test" +case="$name" +period_ns="$period_ns" > "$log" 2>&1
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

    # Show how a failing run failed
    if [ "$verdict" = fail ]; then
        grep "^ERROR" "$log" | head -n 6
        grep "^BENCH FAIL" "$log"
    elif [ "$verdict" = none ]; then
        tail -n 8 "$log"
    fi

    # Compare with the wanted verdict
    if [ "$verdict" = none ]; then
        echo "$label: FAIL $name: $reason, log $log"
        status=1
    elif [ "$wanted" = fail ] && [ "$verdict" = pass ]; then
        echo "$label: FAIL $name passed in $seconds s, where it must fail"
        status=1
    elif [ "$wanted" = pass ] && [ "$verdict" = fail ]; then
        echo "$label: FAIL $name failed in $seconds s, log $log"
        status=1
    elif [ "$wanted" = fail ]; then
        echo "$label: $name failed as it must, in $seconds s"
    elif [ "$wanted" = pass ]; then
        echo "$label: $name PASS in $seconds s"
    else
        echo "$label: $name ${verdict}ed in $seconds s, not judged under this fault"
    fi
done

# Fail on a named case that no run played
for name in $(echo "$failing" | tr ',' ' '); do
    [ "$name" = none ] && continue
    case " $* " in
        *":$name "*) ;;
        *) echo "$label: FAIL $name must fail, but no run plays it"; status=1 ;;
    esac
done
exit $status
