#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
run=${1:-build/signoff/full}
database=${2:-build/final/final.odb}
work=${WORK:-build/reports/bad}
export TMPDIR=/tmp

inputs="report.json power/instances.tsv power/power.tcl activity/activity.tcl layout/final.v"
for rail in VDD VSS; do
    inputs+=" ir/$rail.tcl ir/$rail.voltage.csv ir/$rail.current.csv"
done
for input in $inputs; do
    if [ ! -f "$run/$input" ]; then
        echo "REPORTS BAD INPUTS FAIL no $run/$input"
        exit 1
    fi
done
if [ ! -f "$database" ]; then
    echo "REPORTS BAD INPUTS FAIL no $database"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# A run folder links every clean input except the one it plants or leaves out.
run_folder() {
    local name=$1 planted=$2 input
    mkdir -p "$work/$name/ir" "$work/$name/power" "$work/$name/activity" "$work/$name/layout"
    for input in $inputs; do
        [ "$input" = "$planted" ] || ln -s "$(realpath "$run/$input")" "$work/$name/$input"
    done
}

report() {
    local kind=$1 folder=$2
    case $kind in
        power) python3 scripts/reports/power.py "$folder" "$folder/power.txt" 2>&1 ;;
        ir_drop) python3 scripts/reports/ir_drop.py "$folder" "$folder/ir_drop.txt" 2>&1 ;;
        power_groups) python3 scripts/reports/power_groups.py "$folder" "$folder/power_groups.txt" 2>&1 ;;
        electromigration)
            INPUT=$database CURRENTS=$folder/ir REPORT=$folder/electromigration.txt \
                openroad -python -no_splash -exit -threads 1 scripts/electromigration/check_em.py 2>&1 ;;
    esac
}

# Each must fail for the reason given as a pattern of its result line, and leave no report behind.
failures=0
cases=0
expect_failure() {
    local name=$1 kind=$2 pattern=$3 line status
    cases=$((cases + 1))
    echo "an earlier report" > "$work/$name/$kind.txt"
    line=$(report "$kind" "$work/$name" | tail -n 1)
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] || ! [[ $line =~ $pattern ]]; then
        echo "$name $kind: did not fail as it must (exit $status): $line"
        failures=$((failures + 1))
    elif [ -e "$work/$name/$kind.txt" ]; then
        echo "$name $kind: failed, but left $work/$name/$kind.txt behind"
        failures=$((failures + 1))
    else
        echo "$name $kind: failed as it must: $line"
    fi
}

# The clean inputs must give every report, and the electromigration report must end on the check's verdict.
run_folder clean ""
for kind in power ir_drop electromigration power_groups; do
    cases=$((cases + 1))
    line=$(report $kind "$work/clean" | tail -n 1)
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ] || [ ! -s "$work/clean/$kind.txt" ]; then
        echo "clean $kind: no report (exit $status): $line"
        failures=$((failures + 1))
    elif [ "$(tail -n 1 "$work/clean/$kind.txt")" != "$line" ]; then
        echo "clean $kind: the report ends on '$(tail -n 1 "$work/clean/$kind.txt")', the run on '$line'"
        failures=$((failures + 1))
    else
        echo "clean $kind: reported: $line"
    fi
done

# bad inputs
mkdir -p "$work/empty"
expect_failure empty power 'POWER REPORT FAIL no .*/empty/report.json'
expect_failure empty ir_drop 'IR DROP REPORT FAIL no .*/empty/report.json'
expect_failure empty power_groups 'POWER GROUPS FAIL no .*/empty/report.json'
expect_failure empty electromigration 'ELECTROMIGRATION FAIL no current file .*/empty/ir/VDD.current.csv'

run_folder no_macro_power report.json
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["macro_power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
    "$run/report.json" "$work/no_macro_power/report.json"
expect_failure no_macro_power power 'POWER REPORT FAIL no figure macro_power_mw in '

run_folder no_vss_voltage ir/VSS.voltage.csv
expect_failure no_vss_voltage ir_drop 'IR DROP REPORT FAIL no .*/no_vss_voltage/ir/VSS.voltage.csv'

run_folder cut_vdd_current ir/VDD.current.csv
head -n 1000 "$run/ir/VDD.current.csv" > "$work/cut_vdd_current/ir/VDD.current.csv"
expect_failure cut_vdd_current ir_drop 'IR DROP REPORT FAIL the VDD taps deliver .* mA, the workload draws '

run_folder cut_activity activity/activity.tcl
head -n 70000 "$run/activity/activity.tcl" > "$work/cut_activity/activity/activity.tcl"
expect_failure cut_activity power_groups 'POWER GROUPS FAIL .*/activity.tcl does not end on the loop that applies'

run_folder no_leakage_column power/instances.tsv
cut -f 1-4,6 "$run/power/instances.tsv" > "$work/no_leakage_column/power/instances.tsv"
expect_failure no_leakage_column power_groups \
    'POWER GROUPS FAIL .*/instances.tsv has the columns instance cell internal_w switching_w total_w, not '

run_folder unknown_activity_line activity/activity.tcl
sed '5000a set ::so::activity_scale 0.5' "$run/activity/activity.tcl" \
    > "$work/unknown_activity_line/activity/activity.tcl"
expect_failure unknown_activity_line power_groups \
    "POWER GROUPS FAIL .*/activity.tcl line 5001: cannot read 'set ::so::activity_scale 0.5'"

if [ $failures -ne 0 ]; then
    echo "REPORTS BAD INPUTS FAIL $failures of $cases cases went wrong"
    exit 1
fi
echo "REPORTS BAD INPUTS PASS the clean inputs gave 4 reports, and each of $((cases - 4)) bad inputs failed its report"
