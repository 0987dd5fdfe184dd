#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/final/final.odb}
currents=${2:-build/signoff/full/ir}
work=${WORK:-build/electromigration/bad}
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
    INPUT=$database CURRENTS=$1 REPORT=$1/electromigration.txt \
        openroad -python -no_splash -exit scripts/electromigration/check_em.py 2>&1
}

# bad inputs
mkdir -p "$work/hot_rail" "$work/unreadable" "$work/missing"
cp "$currents/VSS.current.csv" "$work/hot_rail/"
awk -F, 'BEGIN {OFS = ","} !done && $1 == "Metal1" && $4 == "Metal1" && $3 == $6 && $7 > 1e-4 {$7 = "3.500e-04"; done = 1} {print}' \
    "$currents/VDD.current.csv" > "$work/hot_rail/VDD.current.csv"
cp "$currents/VSS.current.csv" "$work/unreadable/"
awk -F, 'BEGIN {OFS = ","} NR == 1000 {$7 = "n/a"} {print}' "$currents/VDD.current.csv" > "$work/unreadable/VDD.current.csv"
cp "$currents/VDD.current.csv" "$work/missing/"

# Each must fail for the reason given as a pattern of its result line. A check that ran to its verdict ends its
# report on that line, and one that could not run leaves no report.
failures=0
expect_failure() {
    local name=$1 pattern=$2 reported=$3 line status
    line=$(check "$work/$name" | tail -n 1)
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] || ! [[ $line =~ $pattern ]]; then
        echo "$name: did not fail as it must (exit $status): $line"
        failures=$((failures + 1))
    elif [ "$reported" = yes ] && [ "$(tail -n 1 "$work/$name/electromigration.txt" 2>/dev/null)" != "$line" ]; then
        echo "$name: failed, but its report does not end on the verdict"
        failures=$((failures + 1))
    elif [ "$reported" = no ] && [ -e "$work/$name/electromigration.txt" ]; then
        echo "$name: failed, but left a report"
        failures=$((failures + 1))
    else
        echo "$name: failed as it must: $line"
    fi
}
expect_failure hot_rail 'FAIL 1 layers over the bar: .* on Metal1 ' yes
expect_failure unreadable 'FAIL .*VDD.current.csv line 1000 cannot be read' no
expect_failure missing 'FAIL no current file .*VSS.current.csv' no

if [ $failures -ne 0 ]; then
    echo "ELECTROMIGRATION BAD INPUTS FAIL $failures of 3 bad inputs passed the check"
    exit 1
fi
echo "ELECTROMIGRATION BAD INPUTS PASS each of 3 bad inputs failed the check"
