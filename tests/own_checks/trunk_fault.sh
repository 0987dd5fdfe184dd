#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
here=tests/own_checks
work=build/own_checks/trunk
export TMPDIR=/tmp

database=${1:-build/final/final.odb}
if [ ! -f "$database" ]; then
    echo "CLOCK TRUNK BAD INPUTS FAIL no routed database $database"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

openroad_run() {
    openroad -exit -no_init -no_splash -threads 1 "$@"
}

check() {
    INPUT=$1 openroad_run scripts/check_clock_trunk.tcl > "$2" 2>&1
}

failures=0

# the clean database
check "$database" "$work/clean.log"
status=$?
line=$(tail -n 1 "$work/clean.log")
if [ $status -eq 0 ] && [[ $line == "CLOCK TRUNK PASS "* ]]; then
    echo "clean: passed as it must: $line"
else
    echo "clean: did not pass (exit $status): $line"
    failures=$((failures + 1))
fi

# Each fault is planted on one trunk net of a copy. The check must fail on that net for the fault's reason, which
# the clean run must not show for it: narrow segments (the whole wire of a buffer's net or of the clock port's net,
# or one piece past a pin's taper region or on a layer above it), no rule, or no wire.
declare -A reasons=(
    [narrowed]='[0-9]+ of [0-9]+ segments under twice the default width'
    [port_narrowed]='[0-9]+ of [0-9]+ segments under twice the default width'
    [unruled]='no non-default rule'
    [unrouted]='not routed'
    [beyond_taper]='[0-9]+ of [0-9]+ segments under twice the default width'
    [above_taper]='[0-9]+ of [0-9]+ segments under twice the default width'
)
for fault in narrowed port_narrowed unruled unrouted beyond_taper above_taper; do
    if ! FAULT=$fault INPUT=$database OUTPUT=$work/$fault.odb openroad_run $here/trunk_fault.tcl \
            > "$work/$fault.plant.log" 2>&1 || ! grep -q '^planted ' "$work/$fault.plant.log"; then
        echo "$fault: the fault could not be planted (see $work/$fault.plant.log)"
        failures=$((failures + 1))
        continue
    fi
    net=$(sed -n 's/^planted .* on //p' "$work/$fault.plant.log")
    check "$work/$fault.odb" "$work/$fault.log"
    status=$?
    line=$(tail -n 1 "$work/$fault.log")
    net_line=$(grep -F "trunk net FAIL $net (" "$work/$fault.log")
    clean_line=$(grep -F "trunk net FAIL $net (" "$work/clean.log")
    if [ $status -ne 0 ] && [[ $line == "CLOCK TRUNK FAIL "* ]] && grep -qE "${reasons[$fault]}" <<< "$net_line" \
            && ! grep -qE "${reasons[$fault]}" <<< "$clean_line"; then
        echo "$fault: failed as it must on $net: $net_line"
    else
        echo "$fault: did not fail as it must on $net (exit $status): ${net_line:-no line for the net}"
        failures=$((failures + 1))
    fi
    echo "    $line"
done

# The same piece ending exactly on the edge of the taper region must pass as one more pin taper of clk.
clk_tapers() {
    sed -n 's/^CLOCK TRUNK PASS clk [0-9]* nets, [^;]* \([0-9]*\) pin tapers .*/\1/p' <<< "$1"
}
clean_tapers=$(clk_tapers "$(tail -n 1 "$work/clean.log")")
if ! FAULT=taper_edge INPUT=$database OUTPUT=$work/taper_edge.odb openroad_run $here/trunk_fault.tcl \
        > "$work/taper_edge.plant.log" 2>&1 || ! grep -q '^planted ' "$work/taper_edge.plant.log"; then
    echo "taper_edge: the piece could not be planted (see $work/taper_edge.plant.log)"
    failures=$((failures + 1))
else
    check "$work/taper_edge.odb" "$work/taper_edge.log"
    status=$?
    line=$(tail -n 1 "$work/taper_edge.log")
    tapers=$(clk_tapers "$line")
    if [ $status -eq 0 ] && [[ $line == "CLOCK TRUNK PASS "* ]] && [ -n "$clean_tapers" ] \
            && [ "$tapers" = $((clean_tapers + 1)) ]; then
        echo "taper_edge: passed as it must with $tapers clk pin tapers against $clean_tapers: $line"
    else
        echo "taper_edge: did not pass as one more taper (exit $status, ${tapers:-no} clk pin tapers against\
 ${clean_tapers:-no}): $line"
        failures=$((failures + 1))
    fi
fi

if [ $failures -ne 0 ]; then
    echo "CLOCK TRUNK BAD INPUTS FAIL $failures of 8 runs not as expected ($database)"
    exit 1
fi
echo "CLOCK TRUNK BAD INPUTS PASS the clean database passed, each of 6 bad inputs failed and a piece on the edge of\
 a taper region passed ($database)"
