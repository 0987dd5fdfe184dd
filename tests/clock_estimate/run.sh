#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The clean tables are release 2.0's tree, timed by the flow at the tree stage (estimate_tree_parasitics) and on
# its final extraction, so that the faults judge the check and not the figures of the layout at hand.
estimate=${1:-tests/cases/clock_estimate/estimate.txt}
extraction=${2:-tests/cases/clock_estimate/extraction.txt}
work=${WORK:-build/reports/clock_estimate_bad}

for table in "$estimate" "$extraction"; do
    if [ ! -f "$table" ]; then
        echo "CLOCK ESTIMATE BAD INPUTS FAIL no $table"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

judge() {
    python3 scripts/reports/clock_estimate.py "$work/$1/estimate.txt" "$work/$1/extraction.txt" \
        --report "$work/$1/clock_estimate.txt" 2>&1
}

case_folder() {
    mkdir -p "$work/$1"
    cp "$estimate" "$work/$1/estimate.txt"
    cp "$extraction" "$work/$1/extraction.txt"
}

# the clean tables must agree, or a fault could not be told from the clean result
case_folder clean
if ! judge clean > "$work/clean.log"; then
    echo "CLOCK ESTIMATE BAD INPUTS FAIL the clean tables do not agree: $(tail -n 1 "$work/clean.log")"
    exit 1
fi

source tests/fault_cases.sh

# the centre band's slow mean 100 ps later in the extraction
case_folder late
awk '$1 == "clk" && $2 == "centre" && $3 == "all" { $7 = sprintf("%.3f", $7 + 0.100) } { print }' \
    "$extraction" > "$work/late/extraction.txt"
expect_failure late '^[0-9]+ of [0-9]+ regions within'

# a channel's fast mean 100 ps later in the estimate
case_folder late_estimate
awk '$1 == "clk" && $2 != "centre" && $3 == "all" && !done { $10 = sprintf("%.3f", $10 + 0.100); done = 1 } { print }' \
    "$estimate" > "$work/late_estimate/estimate.txt"
expect_failure late_estimate '^[0-9]+ of [0-9]+ regions within'

# a region left out of the estimate
case_folder missing_region
awk '!($1 == "reg_clk" && $3 == "all")' "$estimate" > "$work/missing_region/estimate.txt"
expect_failure missing_region '^[0-9]+ of [0-9]+ regions within'

# a line that the table's form does not allow
case_folder unread
echo "clk centre all 12" >> "$work/unread/extraction.txt"
expect_failure unread 'cannot be judged: .*extraction.txt:[0-9]+ not read'

# no estimate at all
case_folder no_table
rm "$work/no_table/estimate.txt"
expect_failure no_table 'cannot be judged: .*estimate.txt is missing'

report_cases "CLOCK ESTIMATE BAD INPUTS"
