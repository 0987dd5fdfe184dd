# Each case must fail for the reason given as a pattern of its result line. The script that sources this
# defines judge, which runs the check on one case folder under $work.
failures=0
cases=0
expect_failure() {
    local name=$1 pattern=$2 line status
    cases=$((cases + 1))
    line=$(judge "$name" | tee "$work/$name.log" | tail -n 1)
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] || ! [[ $line =~ $pattern ]]; then
        echo "$name: did not fail as it must (exit $status): $line"
        failures=$((failures + 1))
    else
        echo "$name: failed as it must: $line"
    fi
}

# verdict line under the check's title
report_cases() {
    if [ "$failures" -eq 0 ]; then
        echo "$1 PASS $cases of $cases failed as they must"
    else
        echo "$1 FAIL $failures of $cases did not fail"
        exit 1
    fi
}
