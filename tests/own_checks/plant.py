import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "scan_shift_sim"))
from netlist import Netlist, cell_directions, is_buffer, trace_chain  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("cells", help="cell model files, separated by commas")
parser.add_argument("output")
parser.add_argument("fault", choices=["broken-chain", "no-reset", "closed-gate"])
parser.add_argument("target", help="a chain index, an output port or a clock gate instance")
args = parser.parse_args()

text = open(args.netlist).read()
netlist = Netlist(args.netlist, cell_directions(args.cells.split(",")))


def written(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def reconnect(instance, pin, net):
    global text
    start = re.search(r"\s" + re.escape(written(instance)) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.(" + pin + r")\((.*?)\)(\s*[,)])", lambda m: f".{m.group(1)}({net}){m.group(3)}",
                             statement, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    text = text[:start.start()] + changed + text[end:]
    print(f"{instance} pin {pin} now on {net}")


# one register's scan input taken from the middle of the next chain
if args.fault == "broken-chain":
    index = int(args.target)
    registers, _, broken = trace_chain(netlist, index)
    others, _, _ = trace_chain(netlist, (index + 1) % 8)
    if broken or not others:
        sys.exit(f"chain {index} is not whole to begin with")
    victim = registers[len(registers) // 2]
    source = others[len(others) // 2]
    reconnect(victim, "SCD", net_text(netlist.instances[source][1]["Q"]))

# the register behind an output port loses its reset
elif args.fault == "no-reset":
    name, pin = netlist.driver(args.target)
    while name != "port" and is_buffer(netlist.instances[name][0]):
        name, pin = netlist.driver(netlist.instances[name][1]["A"])
    if name == "port" or "RESET_B" not in netlist.instances[name][1]:
        sys.exit(f"{args.target} is not driven by a register with a reset")
    reconnect(name, "RESET_B", "1'b1")

# a clock gate that never opens outside test mode
elif args.fault == "closed-gate":
    if args.target not in netlist.instances:
        sys.exit(f"no instance {args.target}")

    # The clock tree copies a gate beside its leaves, and repair may buffer the enable, so every gate
    # whose enable comes from the target's enable through buffers is closed with it.
    def enable_source(name):
        net = netlist.instances[name][1]["GATE"]
        while True:
            driver, pin = netlist.driver(net)
            if driver == "port" or not is_buffer(netlist.instances[driver][0]):
                return driver, pin, net
            net = netlist.instances[driver][1]["A"]

    source = enable_source(args.target)
    closed = [name for name, (cell, pins) in netlist.instances.items()
              if cell == "sg13g2_slgcp_1" and "GATE" in pins and enable_source(name) == source]
    for name in closed:
        reconnect(name, "GATE", "1'b0")
    print(f"closed {len(closed)} gates on the enable of {args.target}")

open(args.output, "w").write(text)
