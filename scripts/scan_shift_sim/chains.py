import argparse
import re
import sys

from netlist import Netlist, cell_directions, clock_source, trace_chain

CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("cells", help="cell model files, separated by commas")
parser.add_argument("plusargs")
parser.add_argument("--expect", help="a scan report with lines 'chain INDEX CLOCK LENGTH'")
args = parser.parse_args()

netlist = Netlist(args.netlist, cell_directions(args.cells.split(",")))
scan_registers = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}

# Spare flops have their clock tied and their output open, and wait for a metal change; they shift nothing.
spares = set()
for name in scan_registers:
    cell, pins = netlist.instances[name]
    driver, _ = netlist.driver(pins.get("CLK", ""))
    if driver != "port" and re.match(r"sg13g2_tie(lo|hi)$", netlist.instances[driver][0]) and "Q" not in pins:
        spares.add(name)
scan_registers -= spares
problems = []
lengths = []
inversions = []
on_chain = {}
shared = {}

# chains from scan_out back to scan_in
for index, clock in enumerate(CHAIN_CLOCKS):
    registers, inverted, broken = trace_chain(netlist, index)
    if broken:
        problems.append(f"chain {index} {broken} after {len(registers)} registers from scan_out[{index}]")
        lengths.append(-1)
    else:
        lengths.append(len(registers))
    inversions.append(int(inverted))
    for name in registers:
        if name in on_chain:
            shared[on_chain[name], index] = shared.get((on_chain[name], index), 0) + 1
        on_chain[name] = index
    clocks = {clock_source(netlist, name) for name in registers}
    if clocks - {clock}:
        problems.append(f"chain {index} has registers on {', '.join(sorted(clocks - {clock}))}")
    print(f"chain {index} {clock} {len(registers)} registers{' inverted' if inverted else ''}"
          f"{'' if not broken else ' (broken)'}")

for (first, second), count in shared.items():
    problems.append(f"chains {first} and {second} share {count} registers")
off_chain = len(scan_registers - set(on_chain))
if off_chain:
    problems.append(f"{off_chain} scan registers on no chain")
print(f"{len(on_chain)} of {len(scan_registers)} scan registers on a chain, {len(spares)} spare flops with a tied clock")

# lengths stated elsewhere, which the simulation must then measure
if args.expect:
    for line in open(args.expect):
        match = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+)", line)
        if not match:
            continue
        index, stated = int(match.group(1)), int(match.group(2))
        if stated != lengths[index]:
            problems.append(f"chain {index} has {lengths[index]} registers, {args.expect} states {stated}")
            lengths[index] = stated

with open(args.plusargs, "w") as plusargs:
    for index, length in enumerate(lengths):
        plusargs.write(f"+length{index}={length} +inverted{index}={inversions[index]}\n")

for problem in problems:
    print(f"problem: {problem}")
sys.exit(1 if problems else 0)
