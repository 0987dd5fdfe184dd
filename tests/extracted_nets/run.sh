#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
final=${1:-build/final}
work=${WORK:-build/reports/extracted_nets_bad}

for file in "$final/final.v" "$final/typ.spef"; do
    if [ ! -f "$file" ]; then
        echo "EXTRACTED NETS BAD INPUTS FAIL no $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

judge() {
    python3 scripts/reports/extracted_nets.py --netlist "$work/$1/final.v" "$work/$1/typ.spef" 2>&1
}

# Each bad input is the clean SPEF with one change. The net and pin that a case changes are chosen so that
# the change makes only that one fault: a resistor of a tree, and a pin whose resistor ends on a node that
# other resistors hold.
python3 - "$final/typ.spef" "$work" <<'PYTHON' || { echo "EXTRACTED NETS BAD INPUTS FAIL the bad inputs were not made"; exit 1; }
import os
import sys

spef, work = sys.argv[1:]
lines = open(spef).read().split("\n")

sections = []
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        begin = number
    elif line.startswith("*END"):
        sections.append((begin, number))


def parts(begin, end):
    part = None
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    for number in range(begin + 1, end):
        head = lines[number].split()[0] if lines[number].split() else ""
        if head in found:
            part = head
        elif part:
            found[part].append(number)
    return found


def write(case, removed=(), added=None):
    os.makedirs(f"{work}/{case}", exist_ok=True)
    os.symlink(os.path.abspath(os.path.join(os.path.dirname(spef), "final.v")), f"{work}/{case}/final.v")
    with open(f"{work}/{case}/typ.spef", "w") as out:
        for number, line in enumerate(lines):
            if number in removed:
                continue
            out.write(line + ("\n" if number < len(lines) - 1 else ""))
            if added and number == added[0]:
                out.write(added[1] + "\n")


def choose():
    split = missing = section = unread = None
    for begin, end in sections:
        found = parts(begin, end)
        pins = [lines[number].split()[1] for number in found["*CONN"]]
        resistors = [lines[number].split() for number in found["*RES"]]
        if len(pins) < 3 or len(resistors) < len(pins):
            continue
        if split is None:
            split = found["*RES"][-1]
        if section is None:
            section = set(range(begin, end + 1))
        if unread is None:
            unread = (found["*RES"][0], "1 " + resistors[0][1])
        for pin, conn in zip(pins, found["*CONN"]):
            own = [index for index, fields in enumerate(resistors) if pin in fields[1:3]]
            if len(own) != 1:
                continue
            fields = resistors[own[0]]
            other = fields[2] if fields[1] == pin else fields[1]
            if sum(other in r[1:3] for r in resistors) < 2:
                continue
            caps = [number for number in found["*CAP"] if lines[number].split()[1:2] == [pin]
                    and len(lines[number].split()) == 3]
            missing = {conn, found["*RES"][own[0]], *caps}
            break
        if missing and split and section and unread:
            return split, missing, section, unread
    sys.exit("no net fits")


split, missing, section, unread = choose()
write("clean")
write("split", {split})
write("missing_pin", missing)
write("no_section", section)
write("unread", added=unread)
write("no_file")
os.remove(f"{work}/no_file/typ.spef")
PYTHON

# the clean input must pass, or a fault could not be told from the clean result
if ! judge clean > "$work/clean.log"; then
    echo "EXTRACTED NETS BAD INPUTS FAIL the clean input does not pass: $(tail -n 1 "$work/clean.log")"
    exit 1
fi

source tests/fault_cases.sh

# a resistor removed, which splits its net in two
expect_failure split 'FAIL, 1 nets not whole in 1 files \(1 split, 0 missing pin, 0 extra pin, 0 no section\)$'

# a load pin removed from its net's section
expect_failure missing_pin 'FAIL, 1 nets not whole in 1 files \(0 split, 1 missing pin, 0 extra pin, 0 no section\)$'

# a net's whole section removed
expect_failure no_section 'FAIL, 1 nets not whole in 1 files \(0 split, 0 missing pin, 0 extra pin, 1 no section\)$'

# a resistor line without its second node and value
expect_failure unread 'cannot be judged: .*typ.spef line [0-9]+ not read'

# no SPEF at all
expect_failure no_file 'cannot be judged: .*typ.spef: No such file'

report_cases "EXTRACTED NETS BAD INPUTS"
