#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/final/final.odb}
currents=${2:-build/signoff/full/ir}
work=build/electromigration/bad
export TMPDIR=/tmp

for input in "$database" "$currents/VDD.current.csv" "$currents/VSS.current.csv"; do
    if [ ! -f "$input" ]; then
        echo "ELECTROMIGRATION BAD INPUTS FAIL no $input"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

check() {
    INPUT=$database CURRENTS=$1 openroad -python -no_splash -exit scripts/electromigration/check_em.py 2>&1
}

# bad inputs
mkdir -p "$work/hot_rail" "$work/unreadable" "$work/missing"
cp "$currents/VSS.current.csv" "$work/hot_rail/"
awk -F, 'BEGIN {OFS = ","} !done && $1 == "Metal1" && $4 == "Metal1" && $3 == $6 && $7 > 1e-4 {$7 = "3.500e-04"; done = 1} {print}' \
    "$currents/VDD.current.csv" > "$work/hot_rail/VDD.current.csv"
cp "$currents/VSS.current.csv" "$work/unreadable/"
awk -F, 'BEGIN {OFS = ","} NR == 1000 {$7 = "n/a"} {print}' "$currents/VDD.current.csv" > "$work/unreadable/VDD.current.csv"
cp "$currents/VDD.current.csv" "$work/missing/"

# Each must fail for the reason given as a pattern of its result line.
failures=0
expect_failure() {
    local name=$1 pattern=$2 line status
    line=$(check "$work/$name" | tail -n 1)
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ] && [[ $line =~ $pattern ]]; then
        echo "$name: failed as it must: $line"
    else
        echo "$name: did not fail as it must (exit $status): $line"
        failures=$((failures + 1))
    fi
}
expect_failure hot_rail 'FAIL 1 layers over the bar: .* on Metal1 '
expect_failure unreadable 'FAIL .*VDD.current.csv line 1000 cannot be read'
expect_failure missing 'FAIL no current file .*VSS.current.csv'

if [ $failures -ne 0 ]; then
    echo "ELECTROMIGRATION BAD INPUTS FAIL $failures of 3 bad inputs passed the check"
    exit 1
fi
echo "ELECTROMIGRATION BAD INPUTS PASS each of 3 bad inputs failed the check"
