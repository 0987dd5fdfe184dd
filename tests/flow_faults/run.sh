#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
faults=tests/flow_faults
work=build/ci/faults
threads=${FAULT_THREADS:-4}
export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen

# the flow's own settings, as its Makefile resolves them
flow_setting() {
    env -u MAKEFLAGS -u MFLAGS make -s -C flow -f Makefile -f - print <<EOF
print:
	@echo \$($1)
EOF
}
export NUM_KEYERS=${NUM_KEYERS:-$(flow_setting NUM_KEYERS)}
export PLACE_DENSITY=${PLACE_DENSITY:-$(flow_setting PLACE_DENSITY)}

for input in build/synth/synth.v build/floorplan/floorplan.odb build/pdn/pdn.odb build/place/place.odb; do
    if [ ! -f "$input" ]; then
        echo "FAIL no $input to plant faults in"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

openroad_run() {
    openroad -no_init -no_splash -threads "$threads" -exit "$@"
}

# A copy of a database with one Tcl snippet applied.
edit_database() {
    local input=$1 snippet=$2 output=$3
    printf 'read_db %s\nsource %s\nwrite_db %s\n' "$input" "$snippet" "$output" > "$output.tcl"
    openroad_run "$output.tcl" > "$output.log" 2>&1
}

# One fault against check_floorplan: the named check must fail with the expected figure, which the clean
# database must not show.
check_fault() {
    local name=$1 check=$2 expected=$3 input=$4
    local log=$work/$name.log
    local config=signoff/donousa_me.toml
    if [[ $input == *.toml ]]; then
        config=$input
        input=build/place/place.odb
    elif ! edit_database build/place/place.odb "$input" "$work/$name.odb"; then
        echo "FAIL $name: the snippet $input did not apply (see $work/$name.odb.log)"
        return 1
    else
        input=$work/$name.odb
    fi
    INPUT=$input SIGNOFF_CONFIG=$config openroad_run scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    local line clean
    line=$(grep -E "^$check +(PASS|FAIL) " "$log")
    clean=$(grep -E "^$check +(PASS|FAIL) " "$work/clean.log")
    if [ $status -eq 0 ]; then
        echo "FAIL $name: check_floorplan passed"
    elif ! grep -qE "^$check +FAIL " <<< "$line" || ! grep -qE "$expected" <<< "$line"; then
        echo "FAIL $name: no '$expected' in: $line"
    elif grep -qE "$expected" <<< "$clean"; then
        echo "FAIL $name: the clean database shows '$expected' already"
    else
        echo "PASS $name: $(sed -E 's/ +/ /' <<< "$line" | cut -c1-200)"
        return 0
    fi
    return 1
}

# One fault against a stage of the flow, run on a copy of its scripts and constraints: the stage must stop
# with the expected message.
flow_fault() {
    local name=$1 stage=$2 expected=$3 fault=$4 input=$5
    local copy=$work/$name
    mkdir -p "$copy/out"
    cp -r flow constraints "$copy"
    if [[ $fault == *.patch ]]; then
        if ! patch -s -p1 -d "$copy" < "$fault" > "$copy/patch.log" 2>&1; then
            echo "FAIL $name: $fault does not apply"
            return 1
        fi
    elif ! edit_database "$input" "$root/$fault" "$root/$copy/input.odb"; then
        echo "FAIL $name: the snippet $fault did not apply"
        return 1
    else
        input=$copy/input.odb
    fi
    (cd "$copy" && OUT_DIR=$root/$copy/out INPUT=$root/$input NETLIST=$root/build/synth/synth.v \
        openroad_run "flow/$stage.tcl") > "$copy/$stage.log" 2>&1
    local status=$?
    local message
    message=$(grep -m1 -E "$expected" "$copy/$stage.log")
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the $stage stage passed (see $copy/$stage.log)"
    elif [ -z "$message" ]; then
        echo "FAIL $name: the $stage stage stopped without '$expected' (see $copy/$stage.log)"
    else
        echo "PASS $name: the $stage stage stopped with: $(cut -c1-160 <<< "$message")"
        return 0
    fi
    return 1
}

# The three placement runs take minutes, so they start first.
flow_fault unconstrained_endpoint place "check_setup found unconstrained" \
    $faults/unconstrained_endpoint.patch build/pdn/pdn.odb > $work/unconstrained_endpoint.result &
flow_fault scan_hop_bound place "scan chain [0-9]: hop of [0-9.]+ um .* exceeds the bound" \
    $faults/scan_hop_bound.patch build/pdn/pdn.odb > $work/scan_hop_bound.result &
flow_fault overlapping_macro place "macros .* overlap" \
    $faults/overlapping_macro.tcl build/pdn/pdn.odb > $work/overlapping_macro.result &
flow_fault unmatched_constraint floorplan "port 'out_vaild' not found" \
    $faults/unmatched_constraint.patch build/synth/synth.v > $work/unmatched_constraint.result
flow_fault unconnected_supply pdn "supply pin .* is unconnected" \
    $faults/unconnected_supply.patch build/floorplan/floorplan.odb > $work/unconnected_supply.result

# check_floorplan on the clean database first, for reference
INPUT=build/place/place.odb openroad_run scripts/check_floorplan.tcl > $work/clean.log 2>&1
check_fault low_utilization utilization "FAIL +(4[0-9]|5[0-2])\.[0-9]%" $faults/low_utilization.tcl > $work/low_utilization.result
check_fault aspect_ratio "aspect ratio" "FAIL +1\.[0-4]" $faults/aspect_ratio.tcl > $work/aspect_ratio.result
check_fault cell_in_halo "macro keep-outs" "FAIL +[1-9][0-9]* cells within" $faults/cell_in_halo.tcl > $work/cell_in_halo.result
check_fault gap_blockage_removed "macro keep-outs" "FAIL .* [1-9][0-9]* of [0-9]+ halos and gaps without a hard blockage" \
    $faults/gap_blockage_removed.tcl > $work/gap_blockage_removed.result
check_fault pin_wrong_side "pin sides" "src_data\[0\] \(not west\)" $faults/pin_wrong_side.tcl > $work/pin_wrong_side.result
check_fault macro_r90 "macro orientation" " R90" $faults/macro_r90.tcl > $work/macro_r90.result
check_fault narrow_gap "macro arrangement" "gap of 70\.[0-9]+ um" $faults/narrow_gap.tcl > $work/narrow_gap.result
check_fault broken_chain "scan chains" "chain [0-9] breaks after" $faults/broken_chain.tcl > $work/broken_chain.result
check_fault chain_ends_on_synchronizer "scan chains" "chain 0 ends on .*first_stage" \
    $faults/chain_ends_on_synchronizer.tcl > $work/chain_ends_on_synchronizer.result
check_fault spare_output_connected "spare cells" "spare_[a-z0-9_]+_inv_1_0/Y drives net" \
    $faults/spare_output_connected.tcl > $work/spare_output_connected.result
check_fault spare_group_without_flops "spare cells" "group [a-z0-9_]+ has 0 of [0-9]+ sdfrbpq_1" \
    $faults/spare_group_without_flops.tcl > $work/spare_group_without_flops.result
check_fault top_metal2_strap "routing layers" "[1-9][0-9]* shapes on TopMetal2" \
    $faults/top_metal2_strap.tcl > $work/top_metal2_strap.result
check_fault taps_off_centreline "supply taps" "VDD tap 2 at y 650\.00, off the centreline" \
    $faults/taps_off_centreline.toml > $work/taps_off_centreline.result
wait

cat $work/*.result
caught=$(grep -c '^PASS ' $work/*.result | awk -F: '{sum += $2} END {print sum}')
total=$(ls $work/*.result | wc -l)
echo "$caught of $total faults caught"
[ "$caught" -eq "$total" ]
