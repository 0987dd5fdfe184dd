#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
views=${1:-build/views}
work=${2:-build/views_faults}
top=donousa_me

files="$top.lef $top.v"
for corner in slow typ fast; do
    files+=" ${top}_$corner.lib ${top}_$corner.spef"
done
for mode in func shift bist; do
    files+=" ${top}_$mode.sdc"
done
for file in $files; do
    if [ ! -s "$views/$file" ]; then
        echo "FAIL no $views/$file to plant faults in"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# A fault folder links every clean view except the one it plants.
fault_folder() {
    local name=$1 planted=$2
    mkdir -p "$work/$name"
    for file in $files; do
        [ "$file" = "$planted" ] || ln -s "$(realpath "$views/$file")" "$work/$name/$file"
    done
}

# The planted fault must make the named check fail with the expected text, and the clean views must pass it.
check_fault() {
    local name=$1 check=$2 expected=$3
    local log=$work/$name.log
    python3 scripts/check_views.py "$work/$name" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -E "^$check +(PASS|FAIL) " "$log")
    if [ $status -eq 0 ]; then
        echo "FAIL $name: check_views passed"
    elif ! tail -n 1 "$log" | grep -q '^VIEWS FAIL '; then
        echo "FAIL $name: no VIEWS FAIL verdict (see $log)"
    elif ! grep -qE "^$check +FAIL " <<< "$line" || ! grep -qE "$expected" <<< "$line"; then
        echo "FAIL $name: no '$expected' in: $line"
    elif ! grep -qE "^$check +PASS " "$work/clean.log"; then
        echo "FAIL $name: '$check' fails on the clean views too"
    else
        echo "PASS $name: $(sed -E 's/  +/ /g' <<< "$line" | cut -c1-200)"
        return 0
    fi
    return 1
}

plant_faults() {
    # clean views, for reference
    fault_folder clean ""
    python3 scripts/check_views.py "$work/clean" > "$work/clean.log" 2>&1
    clean_status=$?
    if [ $clean_status -eq 0 ]; then
        echo "PASS clean: $(tail -n 1 "$work/clean.log")"
    else
        echo "FAIL clean: $(tail -n 1 "$work/clean.log") (see $work/clean.log)"
    fi

    # the slow Liberty renamed as the fast one
    fault_folder slow_as_fast ${top}_fast.lib
    sed "s/^library (${top}_slow)/library (${top}_fast)/" "$views/${top}_slow.lib" > "$work/slow_as_fast/${top}_fast.lib"
    if grep -q "^library (${top}_fast)" "$work/slow_as_fast/${top}_fast.lib"; then
        check_fault slow_as_fast "conditions fast" "nom_voltage 1\.08 V.*expected 1\.32 V"
        check_fault slow_as_fast "order clock to output" "not slow > typ > fast"
    else
        echo "FAIL slow_as_fast: the library name was not replaced"
    fi

    # The fast header over the slow cell, as a session with both corners loaded would write it.
    fault_folder slow_delays_in_fast ${top}_fast.lib
    {
        sed -n '/^  cell (/q;p' "$views/${top}_fast.lib"
        sed -n '/^  cell (/,$p' "$views/${top}_slow.lib"
    } > "$work/slow_delays_in_fast/${top}_fast.lib"
    check_fault slow_delays_in_fast "order clock to output" "not slow > typ > fast"
    check_fault slow_delays_in_fast "order setup and hold" "not slow > typ > fast"

    # one signal pin left out of the abstract
    fault_folder lef_missing_pin $top.lef
    awk '$1 == "PIN" && $2 == "src_data[5]" {skip = 1} !skip {print} skip && $1 == "END" && $2 == "src_data[5]" {skip = 0}' \
        "$views/$top.lef" > "$work/lef_missing_pin/$top.lef"
    if [ "$(wc -l < "$work/lef_missing_pin/$top.lef")" -lt "$(wc -l < "$views/$top.lef")" ]; then
        check_fault lef_missing_pin "ports lef" "missing src_data\[5\]"
    else
        echo "FAIL lef_missing_pin: no pin src_data[5] to remove"
    fi

    # the core clock at 7.5 ns in the functional constraints
    period=$(python3 -c 'import json; print("%.4f" % json.load(open("design.json"))["clocks"][0]["target_ns"])')
    fault_folder sdc_wrong_period ${top}_func.sdc
    sed -E 's/^(create_clock -name clk -period )[0-9.]+/\17.5000/' "$views/${top}_func.sdc" \
        > "$work/sdc_wrong_period/${top}_func.sdc"
    if grep -q "^create_clock -name clk -period 7.5000" "$work/sdc_wrong_period/${top}_func.sdc"; then
        check_fault sdc_wrong_period "sdc func" "clk period 7\.5000 ns, constraints give ${period/./\\.} ns"
    else
        echo "FAIL sdc_wrong_period: no create_clock of clk to change"
    fi

    # the functional constraints reading the sign-off command's helper, as the committed sources do
    fault_folder sdc_source_line ${top}_func.sdc
    sed -E 's|^(current_design .*)$|\1\nsource /opt/signoff/sdc.tcl\nset clk_outside [at_mean_arrival clk]|' \
        "$views/${top}_func.sdc" > "$work/sdc_source_line/${top}_func.sdc"
    if grep -q "^source /opt/signoff/sdc.tcl" "$work/sdc_source_line/${top}_func.sdc"; then
        check_fault sdc_source_line "standalone func" "source at 'source /opt/signoff/sdc\.tcl'.*read_sdc stopped"
    else
        echo "FAIL sdc_source_line: no current_design line to follow"
    fi

    # the helper called without its source, which only a session catches
    fault_folder sdc_helper_call ${top}_bist.sdc
    sed -E 's|^(current_design .*)$|\1\nset clk_outside [at_mean_arrival clk]|' \
        "$views/${top}_bist.sdc" > "$work/sdc_helper_call/${top}_bist.sdc"
    if grep -q "at_mean_arrival" "$work/sdc_helper_call/${top}_bist.sdc"; then
        check_fault sdc_helper_call "standalone bist" 'invalid command name "at_mean_arrival"'
    else
        echo "FAIL sdc_helper_call: no current_design line to follow"
    fi

    # an exception on a register that the netlist does not hold
    fault_folder sdc_unknown_pin ${top}_shift.sdc
    { cat "$views/${top}_shift.sdc"; echo "set_false_path -to [get_pins {u_missing_register/D}]"; } \
        > "$work/sdc_unknown_pin/${top}_shift.sdc"
    check_fault sdc_unknown_pin "standalone shift" "pin 'u_missing_register/D' not found"

    # the typical Liberty cut off halfway
    fault_folder truncated_liberty ${top}_typ.lib
    head -c "$(( $(stat -c %s "$views/${top}_typ.lib") / 2 ))" "$views/${top}_typ.lib" \
        > "$work/truncated_liberty/${top}_typ.lib"
    check_fault truncated_liberty "ports liberty typ" "cannot parse: donousa_me_typ.lib: "
}

plant_faults | tee "$work/results"
failed=$(grep -c '^FAIL ' "$work/results")
echo "$(grep -c '^PASS ' "$work/results") passed, $failed failed"
[ "$failed" -eq 0 ]
