#!/usr/bin/env python3
import json
import os
import re
import statistics
from collections import defaultdict

from report_start import Report

HOLDING = 0.01
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\$\[\]]|\\.)+)\)" \{(\S+) (\S+)\}')
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\}')
VERILOG_TOKEN = re.compile(r"(\s+)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdh][0-9a-fA-F_]+)|(\d+)"
                           r"|([()\[\]{}.,;:=])")
KINDS = ["clock", "flops", "combinational", "macros"]
SIGNOFF_GROUPS = {"clock": "clock_power_mw", "flops": "sequential_power_mw",
                  "combinational": "combinational_power_mw", "macros": "macro_power_mw"}

CLOCK_TREE = "clock tree above the leaves, gates, loads"
DISTRIBUTION = "reset and scan enable distribution"
UNIT_RULES = [
    (r"u_settings\.", "settings"),
    (r"u_register_port\.", "register port"),
    (r"u_(core|port)_reset\.", "reset synchronizers"),
    (r"u_source_input\.", "source input"),
    (r"u_crosspoint\.", "crosspoint"),
    (r"(u_program_delay|u_preset_delay|g_keyer\[\d+\]\.u_delay_line)\.u_bist_engine\.", "BIST engines"),
    (r"u_bist_sequencer\.", "BIST sequencer"),
    (r"u_program_delay\.", "program delay line"),
    (r"u_preset_delay\.", "preset delay line"),
    (r"g_keyer\[(\d+)\]\.", "delay line, keyer {}"),
    (r"u_compositor\.g_keyer\[(\d+)\]\.u_blend\.", "blend {}"),
    (r"u_compositor\.g_keyer\[(\d+)\]\.", "keyer {}"),
    (r"u_compositor\.u_mix\.", "mix"),
    (r"u_compositor\.u_divide_out\.", "divide-out"),
    (r"u_compositor\.u_output\.", "output"),
    (r"u_compositor\.", "compositor timing and transport"),
    (r"spare_", "spare cells"),
]
PORT_RULES = [
    (r"src_", "source input"),
    (r"out_", "output"),
    (r"(clk|reg_clk)$", CLOCK_TREE),
    (r"(rst_n|reg_rst_n|scan_|test_mode$)", DISTRIBUTION),
    (r"reg_", "register port"),
    (r"test_mbist_", "BIST sequencer"),
]
DISTRIBUTION_PINS = {"RESET_B", "SCE"}


command = Report("POWER GROUPS", "power_groups.py SIGNOFF_RUN REPORT")
run, report_path = command.run, command.path
fail = command.fail


def need(relative):
    path = os.path.join(run, relative)
    if not os.path.isfile(path):
        fail(f"no {path}")
    return path


def number(text, where, least=0.0):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not least <= value < float("inf"):
        fail(f"{where}: {text} is out of range")
    return value


def unit_of(name, rules):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit.format(int(match.group(1)) + 1) if "{}" in unit else unit
    fail(f"no design unit for {name}")


def fold(name):
    return re.sub(r"\[\d+\]", "[]", name)


# figures of the whole sign-off run
report_json = need("report.json")
try:
    with open(report_json) as file:
        figures = json.load(file)["figures"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_json} cannot be read: {error!r}")


def figure(name):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"no figure {name} in {report_json}")
    return float(figures[name])


# Pin directions, clock pins and the kind of each cell come from the libraries that the power run read.
def read_libraries():
    power_script = need("power/power.tcl")
    with open(power_script) as file:
        named = re.search(r"^set ::so::libs \[list (.*)\]$", file.read(), re.M)
    if not named:
        fail(f"{power_script} names no libraries")
    cells = {}
    for library in re.findall(r'"([^"]+)"', named.group(1)):
        if not os.path.isfile(library):
            fail(f"no library {library}, which {power_script} names")
        with open(library) as file:
            text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
        groups = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value = match.groups()
            inside_cell = len(groups) >= 2 and groups[1][0] == "cell"
            if group:
                groups.append((group, argument.strip().strip('"')))
                if group == "cell" and len(groups) == 2:
                    cell = cells[groups[1][1]] = {"kind": "combinational", "pins": {}}
                elif inside_cell and len(groups) == 3 and group in ("pin", "bus"):
                    cell["pins"][groups[2][1]] = {"direction": None, "clock": False}
                elif inside_cell and len(groups) == 3 and group == "memory":
                    cell["kind"] = "macro"
                elif inside_cell and len(groups) == 3 and group in ("ff", "latch") and cell["kind"] != "gate":
                    cell["kind"] = "sequential"
            elif attribute:
                value = value.strip('"').strip()
                if inside_cell and len(groups) == 2 and attribute == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif inside_cell and len(groups) == 3 and groups[2][0] in ("pin", "bus"):
                    if attribute == "direction":
                        cell["pins"][groups[2][1]]["direction"] = value
                    elif attribute == "clock":
                        cell["pins"][groups[2][1]]["clock"] = value == "true"
            elif groups:
                groups.pop()
            else:
                fail(f"{library} closes a group that it never opened")
        if groups:
            fail(f"{library} ends inside its group {groups[-1][0]} {groups[-1][1]}")
    return cells, power_script


# The sign-off run writes this netlist from the final database, without the physical cells.
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        space, escaped, name, constant, digits, symbol = match.groups()
        if space is None:
            kind = "name" if escaped or name else "constant" if constant else "digits" if digits else "symbol"
            tokens.append((kind, escaped or name or constant or digits or symbol, line))
        line += match.group(0).count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    cursor = 0

    def take(kind, value=None):
        nonlocal cursor
        token_kind, token_value, token_line = tokens[cursor]
        if token_kind != kind or (value is not None and token_value != value):
            fail(f"{path} line {token_line}: found '{token_value}' where {value or kind} belongs")
        cursor += 1
        return token_value

    def sees(value):
        return tokens[cursor][1] == value and tokens[cursor][0] != "end"

    def nets():
        if sees("{"):
            take("symbol", "{")
            joined = nets()
            while sees(","):
                take("symbol", ",")
                joined += nets()
            take("symbol", "}")
            return joined
        if tokens[cursor][0] == "constant":
            take("constant")
            return [None]
        name = take("name")
        if sees("["):
            take("symbol", "[")
            index = take("digits")
            take("symbol", "]")
            return [f"{name}[{index}]"]
        return [f"{name}[{index}]" for index in vectors[name]] if name in vectors else [name]

    take("name", "module")
    take("name")
    take("symbol", "(")
    while not sees(")"):
        take("name")
        if not sees(")"):
            take("symbol", ",")
    take("symbol", ")")
    take("symbol", ";")
    vectors = {}
    ports = {}
    instances = {}
    aliases = {}
    while not sees("endmodule"):
        keyword = take("name")
        if keyword in ("input", "output", "wire"):
            bits = None
            if sees("["):
                take("symbol", "[")
                high = int(take("digits"))
                take("symbol", ":")
                low = int(take("digits"))
                take("symbol", "]")
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            name = take("name")
            take("symbol", ";")
            if bits is not None:
                vectors[name] = bits
            if keyword != "wire":
                for bit in [f"{name}[{index}]" for index in bits] if bits is not None else [name]:
                    ports[bit] = keyword
        elif keyword == "assign":
            targets = nets()
            take("symbol", "=")
            sources = nets()
            take("symbol", ";")
            if len(targets) != len(sources) or None in targets + sources:
                fail(f"{path} line {tokens[cursor - 1][2]}: an assignment of a constant or of unequal widths")
            aliases.update(zip(targets, sources))
        else:
            name = take("name")
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            take("symbol", "(")
            connections = []
            while not sees(")"):
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                connections.append((pin, [] if sees(")") else nets()))
                take("symbol", ")")
                if not sees(")"):
                    take("symbol", ",")
            take("symbol", ")")
            take("symbol", ";")
            instances[name] = (keyword, connections)
    take("name", "endmodule")
    take("end")
    if not instances:
        fail(f"{path} holds no instance")

    # An assignment joins two names into one net.
    def net_name(net):
        while net in aliases:
            net = aliases[net]
        return net

    instances = {name: (master, [(pin, [net_name(net) for net in pin_nets if net is not None])
                                 for pin, pin_nets in connections])
                 for name, (master, connections) in instances.items()}
    return ports, [(net_name(port), port, direction) for port, direction in ports.items()], instances


cells, power_script = read_libraries()
netlist_path = need("layout/final.v")
ports, port_nets, instances = read_netlist(netlist_path)


def kind_of(name):
    return cells[instances[name][0]]["kind"]


def pin_of(name, pin):
    return cells[instances[name][0]]["pins"][pin]


def nets_of(name, direction):
    return [(pin, net) for pin, nets in instances[name][1] for net in nets
            if pin_of(name, pin)["direction"] == direction]


# drivers and loads of every net
drivers = {}
loads = defaultdict(list)
for net, port, direction in port_nets:
    if direction == "input":
        drivers[net] = ("port", port)
    else:
        loads[net].append(("port", port))
for name, (master, connections) in instances.items():
    if master not in cells:
        fail(f"{netlist_path}: {name} is a {master}, which no library of {power_script} holds")
    for pin, nets in connections:
        if cells[master]["pins"].get(pin, {}).get("direction") not in ("input", "output"):
            fail(f"{netlist_path}: {name} connects {pin}, which is no input or output of {master}")
        for net in nets:
            if pin_of(name, pin)["direction"] == "input":
                loads[net].append((name, pin))
            elif net in drivers:
                fail(f"{netlist_path}: net {net} has two drivers, {drivers[net][0]} and {name}")
            else:
                drivers[net] = (name, pin)
drives = {name: bool(nets_of(name, "output")) for name in instances}

# power of every instance
tsv_path = need("power/instances.tsv")
power = {}
parts = {}
physical = 0
with open(tsv_path) as file:
    header = file.readline().rstrip("\n").split("\t")
    if header != TSV_HEADER:
        fail(f"{tsv_path} has the columns {' '.join(header)}, not {' '.join(TSV_HEADER)}")
    for line_number, line in enumerate(file, start=2):
        fields = line.rstrip("\n").split("\t")
        where = f"{tsv_path} line {line_number}"
        if len(fields) != len(TSV_HEADER):
            fail(f"{where}: {len(fields)} fields, not {len(TSV_HEADER)}")
        name, master = fields[:2]
        # The antenna diodes' internal power is slightly negative in the library.
        internal, switching, leakage, total = [number(field, where, -1e-9) for field in fields[2:]]
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{where}: the parts add up to {internal + switching + leakage} W, the total is {total} W")
        if name in power:
            fail(f"{where}: {name} appears twice")
        if name in instances and instances[name][0] != master:
            fail(f"{where}: {name} is a {master}, and {netlist_path} has it as a {instances[name][0]}")
        if name not in instances and total != 0:
            fail(f"{where}: {name} draws {total} W and is not in {netlist_path}")
        physical += name not in instances
        power[name] = total * 1e3
        parts[name] = (internal * 1e3, switching * 1e3)
missing = [name for name in instances if name not in power]
if missing:
    fail(f"{tsv_path} gives no power for {len(missing)} instances of {netlist_path}, {missing[0]} first")

# transitions a second of every pin, as the power run set them
activity_path = need("activity/activity.tcl")
toggles = {}
with open(activity_path) as file:
    lines = file.read().split("\n")
if lines[-1] == "":
    lines.pop()
loop_start = len(lines) - len(ACTIVITY_LOOP)
if loop_start < 1 or lines[loop_start:] != ACTIVITY_LOOP:
    fail(f"{activity_path} does not end on the loop that applies its activity, so it is cut short or altered")
for line_number, line in enumerate(lines[:loop_start], start=1):
    where = f"{activity_path} line {line_number}"
    match = ACTIVITY_LINE.fullmatch(line)
    if not match:
        fail(f"{where}: cannot read '{line[:80]}'")
    name = re.sub(r"\\(.)", r"\1", match.group(1))
    if number(match.group(3), where) > 1:
        fail(f"{where}: the duty of {name} is above 1")
    if name in toggles:
        fail(f"{where}: {name} appears twice")
    instance, _, pin = name.rpartition(".")
    master = instances[instance][0] if instance in instances else None
    if name not in ports and (master is None or re.sub(r"\[\d+\]$", "", pin) not in cells[master]["pins"]):
        fail(f"{where}: {name} is no port and no pin of {netlist_path}")
    toggles[name] = number(match.group(2), where)


def toggles_of(name, pin):
    if f"{name}.{pin}" not in toggles:
        fail(f"{activity_path} gives no activity for {name}.{pin}")
    return toggles[f"{name}.{pin}"]


# The clock network is traced back from every clock pin through buffers, inverters and clock gates to a port.
clock_of_net = {}
clock_cells = {}


def trace_clock(start):
    net = start
    path = []
    while net not in clock_of_net:
        if net not in drivers:
            fail(f"clock net {net} has no driver in {netlist_path}")
        path.append(net)
        driver, pin = drivers[net]
        if driver == "port":
            clock_of_net[net] = (pin, None)
            break
        inputs = nets_of(driver, "input")
        if kind_of(driver) == "gate":
            clock_cells[driver] = "gate"
            inputs = [(pin, net) for pin, net in inputs if pin_of(driver, pin)["clock"]]
        elif kind_of(driver) == "combinational" and len(inputs) == 1:
            clock_cells.setdefault(driver, "tree")
        else:
            fail(f"clock net {start} is driven through {driver}, a {instances[driver][0]}, "
                 "which is no buffer, inverter or clock gate")
        if len(inputs) != 1:
            fail(f"clock gate {driver} has no single clock input")
        net = inputs[0][1]
    root, gate = clock_of_net[net]
    for net in reversed(path):
        driver = drivers[net][0]
        gate = driver if clock_cells.get(driver) == "gate" else gate
        clock_of_net[net] = (root, gate)
    return clock_of_net[start]


# Spare flip-flops have their clock pin tied and wait for a metal change.
def tied(net):
    driver = drivers.get(net, ("port", None))[0]
    return driver != "port" and re.match(r"sg13g2_tie(lo|hi)$", instances[driver][0]) is not None


sink_clock = {}
tied_clock = set()
for name in instances:
    for pin, net in nets_of(name, "input"):
        if pin_of(name, pin)["clock"] and kind_of(name) != "combinational":
            if kind_of(name) == "sequential" and tied(net):
                tied_clock.add(name)
                continue
            clock = trace_clock(net)
            if kind_of(name) != "gate":
                sink_clock.setdefault(name, (pin, clock))
if not sink_clock:
    fail(f"{netlist_path} has no register or macro clock pin")

# Dummy loads and antenna diodes hang on clock nets and drive nothing.
for name in instances:
    inputs = nets_of(name, "input")
    if name not in clock_cells and not drives[name] and inputs and kind_of(name) == "combinational" \
            and all(net in clock_of_net for pin, net in inputs):
        clock_cells[name] = "load"

# A leaf buffer drives the clock pins of registers and macros, and no buffer or gate.
leaf_sinks = {}
for name, role in list(clock_cells.items()):
    if role != "tree":
        continue
    driven = [load for pin, net in nets_of(name, "output") for load in loads[net]
              if load[0] == "port" or clock_cells.get(load[0]) != "load"]
    if driven and all(load[0] in sink_clock and pin_of(*load)["clock"] for load in driven):
        clock_cells[name] = "leaf"
        leaf_sinks[name] = [load[0] for load in driven]

unit = {name: unit_of(name, UNIT_RULES) for name in instances if kind_of(name) in ("sequential", "macro")}


# A combinational cell is split equally over the pins that it drives, and each share follows its pin
# through further logic until it reaches a register, a macro, a clock gate or a port.
def share_of_load(load):
    name, pin = load
    if name == "port":
        return {unit_of(pin, PORT_RULES): 1.0}
    if pin in DISTRIBUTION_PINS:
        return {DISTRIBUTION: 1.0}
    if name in clock_cells:
        return {CLOCK_TREE: 1.0}
    if kind_of(name) == "combinational":
        return weights[name]
    return {unit[name]: 1.0}


def logic_loads(name):
    return [load for pin, net in nets_of(name, "output") for load in loads[net]
            if load[0] == "port" or drives[load[0]] or kind_of(load[0]) != "combinational"]


weights = {}
logic = [name for name in instances if kind_of(name) == "combinational" and name not in clock_cells]
for start in logic:
    stack = [start]
    opened = set()
    while stack:
        name = stack[-1]
        if name in weights:
            stack.pop()
            continue
        cell_loads = logic_loads(name)
        waiting = [load[0] for load in cell_loads if load[0] != "port" and load[0] not in weights
                   and load[0] not in clock_cells and kind_of(load[0]) == "combinational"]
        if waiting and name in opened:
            fail(f"combinational loop through {name} and {waiting[0]}")
        if waiting:
            opened.add(name)
            stack += waiting
            continue
        stack.pop()
        weight = defaultdict(float)
        for load in cell_loads:
            for target, share in share_of_load(load).items():
                weight[target] += share / len(cell_loads)
        weights[name] = dict(weight)

# Spare cells and their tie cells drive nothing and form a unit of their own.
for name in logic:
    if name.startswith("spare_") and not weights[name]:
        weights[name] = {"spare cells": 1.0}

# Antenna diodes and cells whose outputs are open go with whatever drives their inputs.
for name in logic:
    if weights[name]:
        continue
    inputs = nets_of(name, "input")
    if not inputs:
        fail(f"{name}, a {instances[name][0]}, is connected to nothing")
    weight = defaultdict(float)
    for pin, net in inputs:
        driver, driver_pin = drivers.get(net, (None, None))
        if driver is None:
            fail(f"net {net} at {name}/{pin} has no driver")
        if driver == "port":
            source = {unit_of(driver_pin, PORT_RULES): 1.0}
        elif driver in clock_cells:
            source = {CLOCK_TREE: 1.0}
        elif kind_of(driver) == "combinational":
            source = weights[driver]
        else:
            source = {unit[driver]: 1.0}
        for target, share in source.items():
            weight[target] += share / len(inputs)
    weights[name] = dict(weight)

# power by design unit and kind of cell
table = defaultdict(lambda: defaultdict(float))
flop_count = defaultdict(int)
kind_total = defaultdict(float)
for name in instances:
    value = power[name]
    if name in clock_cells:
        kind_total["clock"] += value
        for sink in leaf_sinks.get(name, []):
            table[unit[sink]]["clock"] += value / len(leaf_sinks[name])
        if name not in leaf_sinks:
            table[CLOCK_TREE]["clock"] += value
    elif kind_of(name) == "combinational":
        kind_total["combinational"] += value
        for target, share in weights[name].items():
            table[target]["combinational"] += value * share
    elif kind_of(name) == "macro":
        kind_total["macros"] += value
        table[unit[name]]["macros"] += value
    elif kind_of(name) == "sequential":
        kind_total["flops"] += value
        table[unit[name]]["flops"] += value
        flop_count[unit[name]] += 1
    else:
        fail(f"{name}, a {instances[name][0]}, is a clock gate that no clock reaches")

# The kinds must be the sign-off's own groups, and the instances its total.
total = sum(kind_total.values())
if abs(total - figure("power_mw")) > 1e-4 * total:
    fail(f"{tsv_path} adds up to {total:.3f} mW, and report.json gives {figure('power_mw'):.3f} mW")
for kind, name in SIGNOFF_GROUPS.items():
    if abs(kind_total[kind] - figure(name)) > 0.001 * total:
        fail(f"{kind} adds up to {kind_total[kind]:.3f} mW, and report.json gives {name} {figure(name):.3f}")

# register groups, with every index and the synthesis suffix folded
groups = defaultdict(lambda: {"flops": [], "toggles": 0.0, "power": 0.0, "clocks": set()})
period = {}
clock_energy = defaultdict(list)
for name in instances:
    if kind_of(name) != "sequential" or name in tied_clock:
        continue
    clock_pin, (root, gate) = sink_clock[name]
    if root not in period:
        period[root] = figure(f"period_{root}_ns") * 1e-9
    entry = groups[fold(re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", name))]
    entry["flops"].append(name)
    entry["toggles"] += toggles_of(name, "Q") * period[root]
    entry["power"] += power[name]
    entry["clocks"].add(root + (" via " + fold(re.sub(r"\.u_cell$", "", gate)) if gate else ""))
    # A register whose data pins stand still draws the power of its clock pin and its leakage.
    data_pins = [pin for pin, net in nets_of(name, "input") + nets_of(name, "output")
                 if pin != clock_pin and pin not in DISTRIBUTION_PINS]
    if all(toggles_of(name, pin) == 0 for pin in data_pins) and toggles_of(name, clock_pin) > 0:
        clock_energy[(instances[name][0], root)].append(power[name] * 1e-3 * 2 / toggles_of(name, clock_pin))

group_of = {name: group for group, entry in groups.items() for name in entry["flops"]}
own_leaves = defaultdict(list)
leaf_share = defaultdict(float)
for name, driven in leaf_sinks.items():
    served = {group_of.get(sink) for sink in driven}
    if len(served) == 1 and None not in served:
        own_leaves[served.pop()].append(name)
    for sink in driven:
        if sink in group_of:
            leaf_share[group_of[sink]] += power[name] / len(driven)

rows = []
for group, entry in groups.items():
    count = len(entry["flops"])
    rows.append({
        "group": group,
        "unit": ", ".join(sorted({re.sub(r" \d+$", "s", unit[name]) for name in entry["flops"]})),
        "clock": ", ".join(sorted(entry["clocks"])),
        "flops": count,
        "toggles": entry["toggles"] / count,
        "change": min(1.0, entry["toggles"]),
        "power": entry["power"],
        "own": len(own_leaves[group]),
        "own_power": sum(power[name] for name in own_leaves[group]),
        "share": leaf_share[group],
    })
rows.sort(key=lambda row: (row["change"] >= HOLDING, -(row["power"] + row["share"]), row["group"]))
holding = [row for row in rows if row["change"] < HOLDING]

# report
units = sorted(table, key=lambda name: -sum(table[name].values()))
lines = [
    "Power by design unit and register group",
    "",
    "Generated by python3 scripts/reports/power_groups.py SIGNOFF_RUN REPORT, do not edit.",
    f"It reads report.json, power/instances.tsv, activity/activity.tcl and layout/final.v of {run}.",
    "",
    f"total          {total:.2f} mW at the workload in {len(instances):,} instances, "
    f"and {physical:,} physical cells without power",
    "kinds          " + ", ".join(f"{kind} {kind_total[kind]:.2f}" for kind in KINDS) + " mW",
    "clocks         " + ", ".join(f"{root} {value * 1e9:g} ns" for root, value in sorted(period.items())),
    "",
    "A leaf clock buffer is charged to the units of the clock pins that it drives, in equal shares.",
    "A combinational cell is split equally over the pins that it drives, and each share follows its pin",
    "through further logic to a register, a macro, a clock gate or a port.",
    "",
    f"{'design unit (mW)':42} {'flops':>6} {'clock':>8} {'flops':>8} {'comb':>8} {'macros':>8} {'total':>8} "
    f"{'share':>6}",
]
for name in units:
    value = sum(table[name].values())
    lines.append(f"{name:42} {flop_count[name]:6} " + " ".join(f"{table[name][kind]:8.3f}" for kind in KINDS)
                 + f" {value:8.3f} {100 * value / total:5.1f}%")
lines.append(f"{'total':42} {sum(flop_count.values()):6} "
             + " ".join(f"{kind_total[kind]:8.3f}" for kind in KINDS) + f" {total:8.3f} {100.0:5.1f}%")

# clock network by cell and role
census = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, role in clock_cells.items():
    for index, value in enumerate((1, *parts[name], power[name])):
        census[(instances[name][0], role)][index] += value
lines += ["", f"{'clock network cell (mW)':24} {'role':6} {'count':>6} {'internal':>9} {'switching':>9} {'total':>8}"]
for (master, role), (count, internal, switching, value) in sorted(census.items(), key=lambda item: -item[1][3]):
    # The diodes' slightly negative internal power would print as -0.000.
    internal, switching, value = (round(amount, 3) + 0.0 for amount in (internal, switching, value))
    lines.append(f"{master:24} {role:6} {count:6} {internal:9.3f} {switching:9.3f} {value:8.3f}")
lines.append(f"{'total':24} {'':6} {len(clock_cells):6} {sum(row[1] for row in census.values()):9.3f} "
             f"{sum(row[2] for row in census.values()):9.3f} {kind_total['clock']:8.3f}")
lines.append("")
for master in sorted({master for master, role in census}):
    inside = [name for name in clock_cells if instances[name][0] == master]
    outside = [name for name in instances if instances[name][0] == master and name not in clock_cells]
    lines.append(f"{master}: {len(inside)} in the clock network with {sum(power[name] for name in inside):.3f} mW, "
                 f"{len(outside)} elsewhere with {sum(power[name] for name in outside):.3f} mW")

lines += ["", "Clock pin energy of a register whose data pins stand still, the median over such registers:"]
energy = {key: statistics.median(values) for key, values in clock_energy.items()}
for (master, root), value in sorted(energy.items()):
    lines.append(f"{master} on {root}: {value * 1e15:.1f} fJ a cycle, {value / period[root] * 1e6:.2f} uW "
                 f"at {1e-6 / period[root]:.1f} MHz, {len(clock_energy[(master, root)])} registers")
clocked = [(name, energy.get((instances[name][0], sink_clock[name][1][0]))) for name in group_of]
estimate = sum(value * toggles_of(name, sink_clock[name][0]) / 2 for name, value in clocked if value)
lines.append(f"clock pins of {sum(1 for name, value in clocked if value)} of {len(clocked)} registers at these "
             f"energies and their clock's edges: {estimate * 1e3:.2f} mW of their {kind_total['flops']:.2f} mW")

lines += [
    "",
    "Register groups fold every index. Toggles are Q transitions a cycle of the group's clock, the mean over",
    "its flops. The change share bounds from above the cycles in which any flop of the group changes, as",
    f"the sum of their toggles. A group holds when that bound is below {100 * HOLDING:g}%. Own leaves drive",
    "this group's flops alone, and the leaf share charges every leaf buffer to its flops in equal shares.",
    "",
    f"{'register group':60} {'flops':>5} {'toggles':>7} {'change':>7} {'flops mW':>8} {'own':>4} {'own mW':>7} "
    f"{'leaf mW':>7}  clock",
]
for row in rows:
    lines.append(f"{row['group']:60} {row['flops']:5} {row['toggles']:7.4f} {100 * row['change']:6.2f}% "
                 f"{row['power']:8.3f} {row['own']:4} {row['own_power']:7.3f} {row['share']:7.3f}  {row['clock']}")
for label, chosen in (("holding groups", holding), ("all groups", rows)):
    lines.append(f"{label:60} {sum(row['flops'] for row in chosen):5} {'':7} {'':7} "
                 f"{sum(row['power'] for row in chosen):8.3f} {sum(row['own'] for row in chosen):4} "
                 f"{sum(row['own_power'] for row in chosen):7.3f} {sum(row['share'] for row in chosen):7.3f}")

by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
for row in holding:
    summary = by_unit[row["unit"]]
    for index, value in enumerate((1, row["flops"], row["power"], row["own_power"], row["share"])):
        summary[index] += value
lines += ["", f"{'holding groups by design unit':42} {'groups':>6} {'flops':>6} {'flops mW':>8} {'own mW':>7} "
          f"{'leaf mW':>7}"]
for name, (count, flops, value, own, share) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
    lines.append(f"{name:42} {count:6} {flops:6} {value:8.3f} {own:7.3f} {share:7.3f}")

held = {row["group"] for row in holding}
held_leaves = [name for name, driven in leaf_sinks.items() if all(group_of.get(sink) in held for sink in driven)]
held_leaf_power = sum(power[name] for name in held_leaves)
lines += ["", f"{len(held_leaves)} leaf buffers drive holding flops alone and draw {held_leaf_power:.3f} mW.",
          f"The rest of the holding groups' leaf share, {sum(row['share'] for row in holding) - held_leaf_power:.3f} "
          "mW, is on leaves shared with flops that change."]

lines += [
    "",
    f"POWER GROUPS {total:.2f} mW in {len(units)} units and {len(rows)} register groups, "
    f"{len(holding)} holding groups of {sum(row['flops'] for row in holding)} flops draw "
    f"{sum(row['power'] for row in holding):.2f} mW and {sum(row['share'] for row in holding):.2f} mW "
    "of leaf buffers",
]
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path + ".part", "w") as file:
    file.write("\n".join(lines) + "\n")
os.replace(report_path + ".part", report_path)
print(lines[-1])
