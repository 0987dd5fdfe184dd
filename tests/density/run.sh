#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
gds=${1:-build/final/donousa_me.gds}
work=${2:-build/density_faults}
python=${PYTHON_EXE:-python3}

if [ ! -s "$gds" ]; then
    echo "FAIL no $gds to cut the test layouts from"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
if ! "$python" tests/density/make_layouts.py "$gds" "$work" > "$work/make_layouts.log" 2>&1; then
    echo "FAIL cannot cut the test layouts: $(tail -n 1 "$work/make_layouts.log")"
    exit 1
fi

# Each case runs the check on its layout and must end with the expected verdict and text, in the report too.
check_case() {
    local name=$1 layout=$2 verdict=$3 expected=$4
    local log=$work/$name.log report=$work/$name.txt
    "$python" scripts/density/check_density.py "$layout" --report "$report" > "$log" 2>&1
    local status=$?
    local line
    line=$(tail -n 1 "$log")
    if [ "$verdict" = PASS ] && [ $status -ne 0 ]; then
        echo "FAIL $name: the check failed: $line"
    elif [ "$verdict" = FAIL ] && [ $status -eq 0 ]; then
        echo "FAIL $name: the check passed: $line"
    elif ! grep -q "^DENSITY $verdict " <<< "$line" || ! grep -qE "$expected" <<< "$line"; then
        echo "FAIL $name: no 'DENSITY $verdict' with '$expected' in: $line"
    elif [ "$(tail -n 1 "$report" 2> /dev/null)" != "$line" ]; then
        echo "FAIL $name: the report does not end with the verdict"
    else
        echo "PASS $name: $(cut -c1-200 <<< "$line")"
        return 0
    fi
    return 1
}

run_cases() {
    check_case clean_cut "$work/cut.gds" PASS "9 layers under their maximum"
    check_case metal3_window "$work/metal3_window.gds" FAIL \
        "^DENSITY FAIL 1 above .*Metal3 [0-9.]+% window at 0\.0, 0\.0 um above M3Fil\.k 75%"
    check_case top_metal2_global "$work/top_metal2_global.gds" FAIL "TopMetal2 80\.00% over the die above TM2\.d 70%"
    check_case no_metal4 "$work/no_metal4.gds" FAIL "no shapes on Metal4 \(50/0\)"
    check_case missing_layout "$work/absent.gds" FAIL "no layout .*absent\.gds"
    head -c "$(( $(stat -c %s "$work/cut.gds") / 2 ))" "$work/cut.gds" > "$work/truncated.gds"
    check_case truncated_layout "$work/truncated.gds" FAIL "cannot read .*truncated\.gds"
    PDK_ROOT=$work/no_kit check_case missing_rules "$work/cut.gds" FAIL "cannot read the kit's rules"
}

run_cases | tee "$work/results"
failed=$(grep -c '^FAIL ' "$work/results")
echo "$(grep -c '^PASS ' "$work/results") passed, $failed failed"
[ "$failed" -eq 0 ]
