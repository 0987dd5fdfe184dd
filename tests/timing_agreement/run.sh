#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
flow=${1:-build/reports/endpoints}
signoff=${2:-build/signoff/full/timing}
work=${WORK:-build/reports/agreement_bad}

tables=""
for mode in func bist shift; do
    tables+=" $flow/$mode.tsv"
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        tables+=" $signoff/$mode/$corner/sta.tsv"
    done
done
for table in $tables; do
    if [ ! -f "$table" ]; then
        echo "TIMING AGREEMENT BAD INPUTS FAIL no $table"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# A case folder copies the flow's tables and links sign-off's, and the fault is planted in the copy.
case_folder() {
    local name=$1 mode corner
    mkdir -p "$work/$name/flow"
    cp "$flow"/{func,bist,shift}.tsv "$work/$name/flow/"
    for mode in func bist shift; do
        for corner in slow_1p08V_125C fast_1p32V_m40C; do
            mkdir -p "$work/$name/signoff/$mode/$corner"
            ln -s "$(realpath "$signoff/$mode/$corner/sta.tsv")" "$work/$name/signoff/$mode/$corner/sta.tsv"
        done
    done
}

judge() {
    python3 scripts/reports/timing_agreement.py "$work/$1/flow" "$work/$1/signoff" --report "$work/$1/agreement.txt" 2>&1
}

# the clean tables must agree, or a fault could not be told from the clean result
case_folder clean
if ! judge clean > "$work/clean.log"; then
    echo "TIMING AGREEMENT BAD INPUTS FAIL the clean tables do not agree: $(tail -n 1 "$work/clean.log")"
    exit 1
fi

source tests/fault_cases.sh

# the worst setup endpoint 30 ps late in the flow
case_folder shifted
awk -F'\t' -v OFS='\t' '$2 == "max" && (best == "" || $3 + 0 < best) { best = $3 + 0; row = NR }
    { lines[NR] = $0 } END { for (n = 1; n <= NR; n++) { if (n == row) { split(lines[n], f, "\t");
    f[3] = sprintf("%.6f", f[3] + 0.030); print f[1], f[2], f[3], f[4] } else print lines[n] } }' \
    "$flow/func.tsv" > "$work/shifted/flow/func.tsv"
expect_failure shifted '^4 of 5 checks within'

# the worst hold endpoint left out of the flow's table
case_folder dropped
awk -F'\t' '$2 == "min" { if (best == "" || $3 + 0 < best) { best = $3 + 0; row = NR } } { lines[NR] = $0 }
    END { for (n = 1; n <= NR; n++) if (n != row) print lines[n] }' "$flow/shift.tsv" > "$work/dropped/flow/shift.tsv"
expect_failure dropped '^4 of 5 checks within'

# a line that the table's form does not allow
case_folder unread
echo "slow max endpoint" >> "$work/unread/flow/bist.tsv"
expect_failure unread 'cannot be judged: .*bist.tsv:[0-9]+ not read'

# no hold rows in one mode
case_folder no_hold
awk -F'\t' '$2 != "min"' "$flow/shift.tsv" > "$work/no_hold/flow/shift.tsv"
expect_failure no_hold 'cannot be judged: .*shift.tsv holds no min endpoints'

# a mode's table missing on each side
case_folder no_table
rm "$work/no_table/flow/bist.tsv"
expect_failure no_table 'cannot be judged: .*bist.tsv is missing'
case_folder no_signoff
rm "$work/no_signoff/signoff/shift/fast_1p32V_m40C/sta.tsv"
expect_failure no_signoff 'cannot be judged: .*shift/fast_1p32V_m40C/sta.tsv is missing'

report_cases "TIMING AGREEMENT BAD INPUTS"
