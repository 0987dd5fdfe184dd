#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "donousa_me"
CORNER_VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")
CLOCKS = ("clk", "reg_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"

# typical views that a plain timing session reads the hand-off constraints with, under $PDK_ROOT
STANDALONE_LIBERTY = (
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
)
STANDALONE_TIMEOUT = 600

# commands that read or define Tcl code, which a hand-off constraints file must not hold
CODE_COMMANDS = ("source", "proc", "load", "package", "namespace")

# constraint files that each mode's view is written from, in the order flow/views.tcl reads them
MODE_CONSTRAINTS = {"func": ["func"], "shift": ["shift"], "bist": ["func", "bist"]}

# clock of each timed port, as the interface document gives it
PORT_CLOCKS = {
    "src_data": "clk",
    "src_valid": "clk",
    "src_line_start": "clk",
    "src_frame_start": "clk",
    "out_video": "clk",
    "out_key": "clk",
    "out_valid": "clk",
    "out_line_start": "clk",
    "out_frame_start": "clk",
    "reg_req": "reg_clk",
    "reg_write": "reg_clk",
    "reg_addr": "reg_clk",
    "reg_wdata": "reg_clk",
    "reg_ack": "reg_clk",
    "reg_rdata": "reg_clk",
    "test_mbist_done": "clk",
    "test_mbist_fail": "clk",
}
SCAN_CHAIN_ON_REG_CLK = 7

# inputs without setup and hold, as the interface document classes them
UNTIMED_INPUTS = (
    "clk",                # core clock
    "reg_clk",            # register port clock
    "rst_n",              # asynchronous, released through the core's reset synchronizer
    "reg_rst_n",          # asynchronous, released through the register port's reset synchronizer
    "test_mbist_enable",  # asynchronous, synchronized before its rising edge starts a run
    "scan_en",            # static, held low in functional operation
    "test_mode",          # static, held low in functional operation
)

# Register port bits that no register holds, so the netlist keeps no logic on them and the model no arc. Every
# writable register is at most 12 bits wide, and bits 15, 13 and 12 read 0 in every register, the identity
# code 0x4D in IDENTITY[15:8] included.
UNUSED_INPUTS = ("reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]")
CONSTANT_OUTPUTS = ("reg_rdata[12]", "reg_rdata[13]", "reg_rdata[15]")


class ParseError(Exception):
    pass


def port_clock(port):
    base, _, bit = port.partition("[")
    if base in ("scan_in", "scan_out"):
        return "reg_clk" if bit == "%d]" % SCAN_CHAIN_ON_REG_CLK else "clk"
    return PORT_CLOCKS.get(base)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error.strerror))


def unescape(name):
    return name.replace("\\", "")


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# LEF

def read_lef(path):
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", read_text(path)))
    position = 0
    macro = None
    while position < len(tokens):
        if tokens[position] == "MACRO" and position + 1 < len(tokens) and tokens[position + 1] == TOP:
            macro = position + 2
            break
        position += 1
    if macro is None:
        raise ParseError("no MACRO %s" % TOP)

    size = None
    pins = {}
    obstruction_layers = set()
    position = macro
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and position + 1 < len(tokens) and tokens[position + 1] == TOP:
            break
        if token == "SIZE":
            try:
                size = (float(tokens[position + 1]), float(tokens[position + 3]))
            except (ValueError, IndexError):
                raise ParseError("unreadable SIZE")
            position += 4
        elif token == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "layers": set()}
            position += 2
            while position < len(tokens) and not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "DIRECTION":
                    pin["direction"] = tokens[position + 1]
                elif tokens[position] == "USE":
                    pin["use"] = tokens[position + 1]
                elif tokens[position] == "LAYER":
                    pin["layers"].add(tokens[position + 1])
                position += 1
            if position >= len(tokens):
                raise ParseError("pin %s has no END" % name)
            pins[unescape(name)] = pin
            position += 2
        elif token == "OBS":
            position += 1
            while position < len(tokens) and tokens[position] != "END":
                if tokens[position] == "LAYER":
                    obstruction_layers.add(tokens[position + 1])
                position += 1
            position += 1
        else:
            position += 1
    else:
        raise ParseError("MACRO %s has no END" % TOP)
    if size is None:
        raise ParseError("MACRO %s has no SIZE" % TOP)
    return size, pins, obstruction_layers


def read_die(path):
    units = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise ParseError("unreadable DIEAREA in %s" % path)
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.lstrip().startswith(("COMPONENTS", "PINS")):
                break
    raise ParseError("no DIEAREA in %s" % path)


# Verilog netlist

def read_netlist_ports(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % TOP, text, flags=re.S)
    if not match:
        raise ParseError("no module %s" % TOP)
    header = [unescape(name.strip()) for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, flags=re.S)
        if not declaration:
            raise ParseError("unreadable port declaration '%s'" % " ".join(words))
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = unescape(name.strip())
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise ParseError("unreadable port name '%s'" % name)
            declared.add(name)
            if msb is None:
                ports[name] = direction
            else:
                for bit in bits(name, int(msb), int(lsb)):
                    ports[bit] = direction
    if set(header) != declared:
        raise ParseError("module header and port declarations differ: %s"
                         % ", ".join(sorted(set(header) ^ declared)[:4]))
    return ports


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\n')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    line = 1
    for token in LIBERTY_TOKEN.findall(text):
        if token == "\n":
            line += 1
            continue
        if token.startswith('"'):
            token = token[1:-1]
        yield token, line


def read_liberty(path):
    tokens = list(liberty_tokens(read_text(path)))
    root = Group("", [])
    stack = [root]
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ParseError("%s at line %d" % (message, line))

    while position < len(tokens):
        token, line = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 >= len(tokens):
            fail("statement cut off")
        following = tokens[position + 1][0]
        if following == ":":
            # A simple attribute ends at its semicolon or at the end of its line.
            position += 2
            value = []
            while position < len(tokens) and tokens[position][1] == line and tokens[position][0] not in (";", "}"):
                value.append(tokens[position][0])
                position += 1
            if not value:
                fail("attribute %s without a value" % token)
            stack[-1].attributes.setdefault(token, []).append(" ".join(value))
        elif following == "(":
            position += 2
            arguments = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    arguments.append(tokens[position][0])
                position += 1
            if position >= len(tokens):
                fail("unclosed '(' after %s" % token)
            position += 1
            if position < len(tokens) and tokens[position][0] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
        else:
            fail("unexpected '%s'" % token)
    if len(stack) != 1:
        raise ParseError("unclosed group %s" % stack[-1].kind)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError("%d library groups" % len(libraries))
    return libraries[0]


def liberty_cell(library):
    cells = [cell for cell in library.find("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise ParseError("%d cells named %s" % (len(cells), TOP))
    return cells[0]


def liberty_pins(library):
    """Pin name to (direction, timing groups), with bus bits expanded."""
    bus_types = {}
    for group in library.find("type"):
        try:
            bus_types[group.arguments[0]] = (int(group.attributes["bit_from"][0]), int(group.attributes["bit_to"][0]))
        except (KeyError, IndexError, ValueError):
            raise ParseError("unreadable bus type %s" % group.arguments)
    pins = {}
    cell = liberty_cell(library)
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction", [None])[0]
        pins[pin.arguments[0]] = (direction, pin.find("timing"))
    for bus in cell.find("bus"):
        name = bus.arguments[0]
        bus_direction = bus.attributes.get("direction", [None])[0]
        bus_type = bus.attributes.get("bus_type", [None])[0]
        if bus_type not in bus_types:
            raise ParseError("bus %s has no known bus_type" % name)
        members = {pin.arguments[0]: pin for pin in bus.find("pin")}
        for bit in bits(name, *bus_types[bus_type]):
            pin = members.pop(bit, None)
            direction = pin.attributes.get("direction", [bus_direction])[0] if pin else bus_direction
            pins[bit] = (direction, bus.find("timing") + (pin.find("timing") if pin else []))
        if members:
            raise ParseError("bus %s has pins outside its range: %s" % (name, ", ".join(sorted(members))))
    for name, (direction, _) in pins.items():
        if direction not in ("input", "output", "inout"):
            raise ParseError("pin %s has direction %s" % (name, direction))
    return pins


def table_values(group):
    values = []
    for row in group.attributes.get("values", []):
        for item in row:
            for number in item.split(","):
                if number.strip():
                    try:
                        values.append(float(number))
                    except ValueError:
                        raise ParseError("unreadable table value '%s'" % number)
    if not values:
        raise ParseError("table %s without values" % group.kind)
    return values


def related_pins(timing):
    related = timing.attributes.get("related_pin", [""])[0]
    return related.split()


def timing_type(timing):
    return timing.attributes.get("timing_type", ["combinational"])[0]


# SPEF

def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "*D_NET" or words[0] == "*R_NET":
                break
            if words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
                if section == "*DESIGN" and len(words) > 1:
                    design = words[1].strip('"')
                continue
            if section == "*NAME_MAP" and len(words) >= 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = unescape(names.get(words[0], words[0]))
                direction = {"I": "input", "O": "output", "B": "inout"}.get(words[1])
                if direction is None:
                    raise ParseError("port %s has direction %s" % (name, words[1]))
                ports[name] = direction
    if design != TOP:
        raise ParseError("*DESIGN is %s" % design)
    if not ports:
        raise ParseError("no *PORTS")
    return ports


# SDC

def tcl_words(line):
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise ParseError("unbalanced brackets in '%s'" % line.strip())
    if word:
        words.append(word)
    return words


def sdc_lines(path):
    """Commands of a constraints file, each on one line, with continuations and open brackets joined."""
    text = re.sub(r"\\\r?\n", " ", read_text(path))
    command = ""
    for line in text.splitlines():
        line = line.strip()
        if not command and (not line or line.startswith("#")):
            continue
        command = (command + " " + line).strip()
        if command.count("[") + command.count("{") == command.count("]") + command.count("}"):
            yield command
            command = ""
    if command:
        raise ParseError("unclosed bracket in '%s'" % command[:60])


def sdc_clocks(paths):
    """Clock name to (period in ns, source ports), from create_clock with variables substituted."""
    variables = {}
    clocks = {}
    scale = 1.0
    for path in paths:
        for line in sdc_lines(path):
            words = tcl_words(line)
            if words[0] == "set" and len(words) == 3:
                variables[words[1]] = words[2]
            elif words[0] == "set_units" and "-time" in words:
                unit = words[words.index("-time") + 1].lower()
                scale = {"ps": 1e-3, "ns": 1.0, "us": 1e3, "1ps": 1e-3, "1ns": 1.0}.get(unit)
                if scale is None:
                    raise ParseError("unknown time unit %s" % unit)
            elif words[0] == "create_clock":
                options = {}
                sources = []
                index = 1
                while index < len(words):
                    if words[index] in ("-name", "-period", "-waveform"):
                        options[words[index]] = words[index + 1]
                        index += 2
                    elif words[index] == "-add":
                        index += 1
                    else:
                        sources.append(words[index])
                        index += 1
                period = re.sub(r"\$\{?(\w+)\}?", lambda match: variables.get(match.group(1), match.group(0)),
                                options.get("-period", ""))
                try:
                    period = float(period) * scale
                except ValueError:
                    raise ParseError("unreadable period in '%s'" % line)
                ports = []
                for source in sources:
                    match = re.fullmatch(r"\[get_ports\s+\{?\s*([^}\]]+?)\s*\}?\]", source)
                    if not match:
                        raise ParseError("unreadable clock source in '%s'" % line)
                    ports.extend(match.group(1).split())
                name = options.get("-name", ports[0] if ports else None)
                if name is None:
                    raise ParseError("clock without name or source in '%s'" % line)
                clocks[name] = (period, ports)
    return clocks


# views, each read once when a check first needs it

class Views:
    def __init__(self, folder, def_file):
        self.folder = folder
        self.def_file = def_file
        self.parsed = {}

    def path(self, kind, name=None):
        return os.path.join(self.folder, "%s%s.%s" % (TOP, "_" + name if name else "", kind))

    def files(self):
        return [self.path("lef"), self.path("v")] + [self.path("spef", corner) for corner in CORNERS] \
            + [self.path("lib", corner) for corner in CORNERS] + [self.path("sdc", mode) for mode in MODES]

    def get(self, key):
        if key not in self.parsed:
            kind, _, name = key.partition(" ")
            readers = {
                "lef": (self.path("lef"), lambda: read_lef(self.path("lef"))),
                "netlist": (self.path("v"), lambda: read_netlist_ports(self.path("v"))),
                "die": (self.def_file, lambda: read_die(self.def_file)),
                "liberty": (self.path("lib", name), lambda: read_liberty(self.path("lib", name))),
                "pins": (self.path("lib", name), lambda: liberty_pins(self.get("liberty " + name))),
                "spef": (self.path("spef", name), lambda: read_spef_ports(self.path("spef", name))),
            }
            path, reader = readers[kind]
            try:
                self.parsed[key] = reader()
            except (ParseError, OSError) as error:
                text = str(error)
                if not text.startswith(os.path.basename(path)):
                    text = "%s: %s" % (os.path.basename(path), text)
                self.parsed[key] = ParseError(text)
        value = self.parsed[key]
        if isinstance(value, ParseError):
            raise value
        return value


def listing(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += " and %d more" % (len(names) - count)
    return text


# checks, each returning whether it passed and its figure

def check_files(views):
    absent = [os.path.basename(path) for path in views.files() if not os.path.isfile(path)]
    empty = [os.path.basename(path) for path in views.files()
             if os.path.isfile(path) and os.path.getsize(path) == 0]
    figure = "%d of %d files in %s" % (len(views.files()) - len(absent) - len(empty), len(views.files()),
                                       views.folder)
    if absent:
        figure += ", absent: " + listing(absent, 11)
    if empty:
        figure += ", empty: " + listing(empty, 11)
    return not absent and not empty, figure


def check_lef_supplies(views):
    pins = views.get("lef")[1]
    problems = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            problems.append("no pin %s" % name)
        elif pin["use"] != use:
            problems.append("%s has USE %s" % (name, pin["use"]))
        elif pin["layers"] != {SUPPLY_LAYER}:
            problems.append("%s on %s" % (name, ", ".join(sorted(pin["layers"])) or "no layer"))
    others = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES]
    if others:
        problems.append("other supply pins %s" % listing(others))
    if problems:
        return False, ", ".join(problems) + ", expected VDD and VSS on %s only" % SUPPLY_LAYER
    return True, "VDD and VSS on %s" % SUPPLY_LAYER


def check_lef_layers(views):
    _, pins, obstruction_layers = views.get("lef")
    used = set(obstruction_layers)
    for pin in pins.values():
        used |= pin["layers"]
    figure = "pins and obstructions on %s" % ", ".join(sorted(used))
    if "TopMetal2" in used:
        return False, figure + ", TopMetal2 belongs to the chip"
    return True, figure


def check_lef_size(views):
    size = views.get("lef")[0]
    die = views.get("die")
    passed = all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    return passed, "SIZE %.3f x %.3f um, die %.3f x %.3f um in %s" % (size + die + (views.def_file,))


def check_netlist_ports(views):
    ports = views.get("netlist")
    inputs = sum(1 for direction in ports.values() if direction == "input")
    return True, "module %s, %d ports (%d in, %d out)" % (TOP, len(ports), inputs, len(ports) - inputs)


def compare_ports(views, ports, supplies=()):
    """A view's ports against the netlist's, supply pins aside."""
    reference = views.get("netlist")
    problems = []
    missing = set(reference) - set(ports)
    extra = set(ports) - set(reference) - set(supplies)
    turned = [name for name in set(reference) & set(ports) if reference[name] != ports[name]]
    if missing:
        problems.append("missing %s" % listing(missing))
    if extra:
        problems.append("extra %s" % listing(extra))
    if turned:
        problems.append("direction differs on %s" % listing(turned))
    if problems:
        return False, "against the netlist: " + "; ".join(problems)
    figure = "%d ports, names and directions as the netlist" % len(reference)
    shown = sorted(set(ports) & set(supplies))
    if shown:
        figure += ", and %s" % " and ".join(shown)
    return True, figure


def check_lef_ports(views):
    pins = views.get("lef")[1]
    undirected = [name for name, pin in pins.items() if not pin["direction"]]
    if undirected:
        return False, "pins without DIRECTION: %s" % listing(undirected)
    signals = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    return compare_ports(views, signals)


def check_liberty_ports(views, corner):
    # The timing model lists the supply pins too, as plain pins without arcs.
    pins = views.get("pins " + corner)
    return compare_ports(views, {name: pin[0] for name, pin in pins.items()}, SUPPLIES)


def check_spef_ports(views, corner):
    return compare_ports(views, views.get("spef " + corner), SUPPLIES)


def check_conditions(views, corner):
    library = views.get("liberty " + corner)
    expected = CORNER_VOLTAGES[corner]
    voltages = [("nom_voltage", float(value)) for value in library.attributes.get("nom_voltage", [])]
    for conditions in library.find("operating_conditions"):
        voltages += [("operating_conditions %s voltage" % conditions.arguments[0], float(value))
                     for value in conditions.attributes.get("voltage", [])]
    if not voltages:
        return False, "no nom_voltage or operating_conditions"
    name = library.arguments[0] if library.arguments else ""
    figure = "library %s, %s" % (name, ", ".join("%s %.2f V" % voltage for voltage in voltages))
    if any(abs(value - expected) > 1e-6 for _, value in voltages):
        return False, figure + ", expected %.2f V" % expected
    if name != "%s_%s" % (TOP, corner):
        return False, figure + ", expected library %s_%s" % (TOP, corner)
    return True, figure


def check_arcs(views, corner):
    pins = views.get("pins " + corner)
    problems = []
    outputs = inputs = 0
    skipped = set(SUPPLIES) | set(UNTIMED_INPUTS) | set(UNUSED_INPUTS) | set(CONSTANT_OUTPUTS)
    for name, (direction, timings) in sorted(pins.items()):
        if name in skipped:
            continue
        clock = port_clock(name)
        if clock is None:
            problems.append("%s has no known clock" % name)
            continue
        arcs = {timing_type(timing) for timing in timings if clock in related_pins(timing)}
        if direction == "output":
            outputs += 1
            if not arcs & {"rising_edge", "falling_edge"}:
                problems.append("%s without an arc from %s" % (name, clock))
        else:
            inputs += 1
            if not arcs & {"setup_rising", "setup_falling"}:
                problems.append("%s without setup to %s" % (name, clock))
            if not arcs & {"hold_rising", "hold_falling"}:
                problems.append("%s without hold to %s" % (name, clock))
    if problems:
        return False, "%d misses: %s" % (len(problems), listing(problems, 3))
    return True, "%d outputs with a clock arc, %d inputs with setup and hold, untimed: %s, %s" % (
        outputs, inputs, ", ".join(name for name in UNTIMED_INPUTS if name not in CLOCKS),
        "reg_wdata[15:12], reg_rdata[15,13,12]")


def largest_value(timings, clock, types, tables):
    values = []
    for timing in timings:
        if timing_type(timing) in types and (clock is None or clock in related_pins(timing)):
            for group in timing.groups:
                if group.kind in tables:
                    values.extend(table_values(group))
    if not values:
        raise ParseError("no %s arc" % " or ".join(types))
    return max(values)


def clock_latency(timings, clock):
    return largest_value(timings, None, ("max_clock_tree_path",), ("cell_rise", "cell_fall"))


def clock_to_output(timings, clock):
    return largest_value(timings, clock, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"))


# Setup alone does not order across corners. It is negative where the tree's latency exceeds the input path,
# and where hold buffers lengthen that path the two nearly cancel. Setup plus hold is the window in which the
# input must be stable, the derated spread of the data and clock paths and the register's own setup and hold,
# and it grows towards the slow corner.
def setup_hold_window(timings, clock):
    setup = largest_value(timings, clock, ("setup_rising", "setup_falling"), ("rise_constraint", "fall_constraint"))
    hold = largest_value(timings, clock, ("hold_rising", "hold_falling"), ("rise_constraint", "fall_constraint"))
    return setup + hold


def check_order(views, direction, measure):
    pins = {corner: views.get("pins " + corner) for corner in CORNERS}
    skipped = set(SUPPLIES) | set(UNUSED_INPUTS) | set(CONSTANT_OUTPUTS)
    if direction == "clock":
        names = list(CLOCKS)
    else:
        skipped |= set(UNTIMED_INPUTS)
        names = [name for name, pin in sorted(pins["slow"].items()) if pin[0] == direction and name not in skipped]
    misses = []
    shown = []
    for name in names:
        clock = port_clock(name)
        values = []
        for corner in CORNERS:
            if name not in pins[corner]:
                raise ParseError("no pin %s in the %s model" % (name, corner))
            try:
                values.append(measure(pins[corner][name][1], clock))
            except ParseError as error:
                raise ParseError("%s in the %s model: %s" % (name, corner, error))
        text = "%s %s ns" % (name, " / ".join("%.3f" % value for value in values))
        if not values[0] > values[1] > values[2]:
            misses.append(text)
        elif len(shown) < 2:
            shown.append(text)
    if not names:
        return False, "no ports to compare"
    if misses:
        return False, "not slow > typ > fast on %d of %d: %s" % (len(misses), len(names), listing(misses, 3))
    return True, "slow > typ > fast on %d ports, for example %s" % (len(names), ", ".join(shown))


def check_sdc(views, mode):
    sources = [os.path.join(ROOT, "constraints", name + ".sdc") for name in MODE_CONSTRAINTS[mode]]
    expected = sdc_clocks(sources)
    written = sdc_clocks([views.path("sdc", mode)])
    problems = []
    figures = []
    for clock in CLOCKS:
        if clock not in expected:
            raise ParseError("constraints for %s create no clock %s" % (mode, clock))
        period = expected[clock][0]
        if clock not in written:
            problems.append("no clock %s" % clock)
            continue
        written_period, ports = written[clock]
        figures.append("%s %.3f ns" % (clock, written_period))
        if abs(written_period - period) > 1e-4 * period:
            problems.append("%s period %.4f ns, constraints give %.4f ns" % (clock, written_period, period))
        if ports != [clock]:
            problems.append("%s on %s" % (clock, " ".join(ports) or "no port"))
    if problems:
        return False, ", ".join(problems)
    return True, "%s as constraints/%s" % (", ".join(figures),
                                         " and ".join(name + ".sdc" for name in MODE_CONSTRAINTS[mode]))


# Tcl's source is replaced before the constraints are read. The sign-off command's helpers are installed on
# this machine, so a source line would otherwise read them and hide what the chip's tools will miss.
STANDALONE_SESSION = """\
read_liberty {%(cells)s}
read_liberty {%(macro)s}
read_verilog {%(netlist)s}
link_design %(top)s
rename source {}
proc source {args} {error "source $args: reads another file"}
set procs [info procs]
set namespaces [namespace children ::]
if {[catch {read_sdc {%(sdc)s}} message]} {
    puts "STANDALONE ERROR [string map {\\n { }} $message]"
} else {
    puts "STANDALONE READ"
}
foreach name [info procs] {
    if {[lsearch -exact $procs $name] < 0} { puts "STANDALONE PROC $name" }
}
foreach name [namespace children ::] {
    if {[lsearch -exact $namespaces $name] < 0} { puts "STANDALONE PROC $name" }
}
foreach clock [all_clocks] { puts "STANDALONE CLOCK [get_name $clock]" }
exit
"""


def standalone_session(views, sdc):
    """Reads one constraints file in a fresh OpenSTA session with the kit's typical Liberty and the netlist."""
    sta = shutil.which("sta")
    if sta is None:
        raise ParseError("no sta on the PATH")
    if not os.environ.get("PDK_ROOT"):
        raise ParseError("PDK_ROOT is not set")
    cells, macro = [os.path.join(os.environ["PDK_ROOT"], name) for name in STANDALONE_LIBERTY]
    for path in (cells, macro):
        if not os.path.isfile(path):
            raise ParseError("no Liberty %s" % path)
    script = STANDALONE_SESSION % {"cells": cells, "macro": macro, "netlist": os.path.abspath(views.path("v")),
                                   "top": TOP, "sdc": os.path.abspath(sdc)}
    with tempfile.TemporaryDirectory() as folder:
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash"], input=script, cwd=folder, text=True,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=STANDALONE_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ParseError("sta took over %d s" % STANDALONE_TIMEOUT)
    return result.returncode, result.stdout.splitlines()


def check_standalone(views, mode):
    path = views.path("sdc", mode)
    text = read_text(path)
    problems = []
    if "/opt/signoff" in text:
        problems.append("names /opt/signoff")
    code = ["%s at '%s'" % (line.split()[0], line[:50]) for line in sdc_lines(path)
            if line.split()[0] in CODE_COMMANDS]
    if code:
        problems.append("Tcl code on %d %s: %s" % (len(code), "line" if len(code) == 1 else "lines", listing(code, 2)))
    commands = sum(1 for _ in sdc_lines(path))

    try:
        status, output = standalone_session(views, path)
    except ParseError as error:
        return False, ", ".join(problems + ["cannot run the session: %s" % error])
    messages = [line.strip() for line in output if re.match(r"\s*(Warning|Error)\b", line)]
    errors = [line[len("STANDALONE ERROR "):] for line in output if line.startswith("STANDALONE ERROR ")]
    procs = [line.split()[2] for line in output if line.startswith("STANDALONE PROC ")]
    clocks = [line.split()[2] for line in output if line.startswith("STANDALONE CLOCK ")]
    if status != 0:
        problems.append("sta exited with %d" % status)
    if errors:
        problems.append("read_sdc stopped: %s" % errors[0][:160])
    elif "STANDALONE READ" not in output:
        problems.append("sta ended before read_sdc finished: %s" % (output[-1][:120] if output else "no output"))
    if messages:
        problems.append("%d %s: %s" % (len(messages), "message" if len(messages) == 1 else "messages",
                                       "; ".join(message[:120] for message in messages[:2])))
    if procs:
        problems.append("defines %s" % listing(procs))
    if sorted(clocks) != sorted(CLOCKS) and not errors:
        problems.append("clocks %s after reading" % (" ".join(clocks) or "none"))
    if problems:
        return False, ", ".join(problems)
    return True, "%d commands read alone by sta with the typical Liberty and the netlist, clocks %s, no warning" % (
        commands, " and ".join(clocks))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other.")
    parser.add_argument("views", nargs="?", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "final", "final.def"),
                        help="DEF of the final layout, for the die size")
    arguments = parser.parse_args()
    views = Views(arguments.views, arguments.def_file)

    checks = [
        ("files", check_files),
        ("lef supply pins", check_lef_supplies),
        ("lef layers", check_lef_layers),
        ("lef size", check_lef_size),
        ("ports netlist", check_netlist_ports),
        ("ports lef", check_lef_ports),
    ]
    checks += [("ports liberty " + corner, check_liberty_ports, corner) for corner in CORNERS]
    checks += [("ports spef " + corner, check_spef_ports, corner) for corner in CORNERS]
    checks += [("conditions " + corner, check_conditions, corner) for corner in CORNERS]
    checks += [("arcs " + corner, check_arcs, corner) for corner in CORNERS]
    checks += [
        ("order clock latency", check_order, "clock", clock_latency),
        ("order clock to output", check_order, "output", clock_to_output),
        ("order setup and hold", check_order, "input", setup_hold_window),
    ]
    checks += [("sdc " + mode, check_sdc, mode) for mode in MODES]
    checks += [("standalone " + mode, check_standalone, mode) for mode in MODES]

    failed = []
    for name, function, *details in checks:
        try:
            passed, figure = function(views, *details)
        except ParseError as error:
            passed, figure = False, "cannot parse: %s" % error
        except (OSError, KeyError, IndexError, ValueError) as error:
            passed, figure = False, "cannot check: %s: %s" % (type(error).__name__, error)
        print("%-22s %s  %s" % (name, "PASS" if passed else "FAIL", figure), flush=True)
        if not passed:
            failed.append(name)

    if failed:
        print("VIEWS FAIL %d of %d checks: %s" % (len(failed), len(checks), ", ".join(failed)))
        return 1
    print("VIEWS PASS %d checks" % len(checks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
