#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
here=tests/own_checks
work=build/own_checks/bad
export TMPDIR=/tmp

netlist=${1:-build/final/final.v}
[ -f "$netlist" ] || netlist=build/place/place.v
if [ ! -f "$netlist" ]; then
    echo "OWN CHECKS BAD INPUTS FAIL no netlist to plant faults in"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { echo "OWN CHECKS BAD INPUTS FAIL yosys could not write the cell models"; exit 1; }
cells=$work/cells.v,scripts/scan_shift_sim/sg13g2_slgcp_1.v

# bad inputs
plant() {
    python3 $here/plant.py "$netlist" $cells "$work/$1.v" "${@:2}" > "$work/$1.plant.log" 2>&1 \
        || { echo "OWN CHECKS BAD INPUTS FAIL the fault $1 could not be planted (see $work/$1.plant.log)"; exit 1; }
}
plant broken_chain broken-chain 3
plant no_reset no-reset test_mbist_done
plant closed_gate closed-gate "g_keyer[2].u_gate.u_cell"

# a scan report that states one register more on chain 5 than the netlist holds
python3 scripts/scan_shift_sim/chains.py "$netlist" $cells "$work/plusargs" > "$work/chains.txt"
awk '$1 == "chain" && $2 == 5 {$4 = $4 + 1} $1 == "chain" {print $1, $2, $3, $4}' "$work/chains.txt" > "$work/wrong_length.txt"

# Each check must fail on its bad input, for the reason given as a pattern of its result line.
failures=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local line
    line=$("$@" --work "$work/$name" 2>&1 | tail -n 1)
    local status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ] && [[ $line =~ $pattern ]]; then
        echo "$name: failed as it must: $line"
    else
        echo "$name: did not fail as it must (exit $status): $line"
        failures=$((failures + 1))
    fi
}
expect_failure broken_chain 'FAIL chains 3 not as expected' scripts/scan_shift_sim/run.sh "$work/broken_chain.v"
expect_failure wrong_length 'FAIL chains 5 not as expected' scripts/scan_shift_sim/run.sh "$netlist" --expect "$work/wrong_length.txt"
expect_failure no_reset 'FAIL [0-9]+ unknown output samples' scripts/reset_xcheck/run.sh "$work/no_reset.v"
expect_failure closed_gate 'BIST NETLIST FAIL [0-9]+ of 4 runs gave the wrong result' scripts/bist_netlist/run.sh "$work/closed_gate.v"

if [ $failures -ne 0 ]; then
    echo "OWN CHECKS BAD INPUTS FAIL $failures of 4 bad inputs passed a check ($netlist)"
    exit 1
fi
echo "OWN CHECKS BAD INPUTS PASS each of 4 bad inputs failed its check ($netlist)"
