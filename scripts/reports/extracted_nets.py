import argparse
import re
import sys

KINDS = ("split", "missing pin", "extra pin", "no section")

keyword = re.compile(r"\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*);\s*$")
instance = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(,|$)", re.S)
assignment = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")


class Unreadable(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Pins of each net by name, a pin being (instance, pin) or (None, port), and each instance's cell."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error.strerror}")
    body = re.search(r"^module\s+\S+\s*\(.*?\);\s*$(.*)^endmodule", text, re.S | re.M)
    if not body:
        raise Unreadable(f"netlist {path}: no module")

    nets = {}
    cells = {}
    ports = {}
    assigned = {}
    for number, statement in enumerate(re.split(r";\s*\n", body.group(1))):
        statement = statement.strip()
        if not statement:
            continue
        statement += ";"
        declared = keyword.match(statement)
        if declared:
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = plain(name)
                if declared.group(2):
                    step = 1 if int(low) >= int(high) else -1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                else:
                    bits = [name]
                for bit in bits:
                    nets.setdefault(bit, set())
                    if direction != "wire":
                        ports[bit] = direction
            continue
        alias = assignment.match(statement)
        if alias:
            assigned[plain(alias.group(1))] = plain(alias.group(2))
            continue
        placed = instance.match(statement)
        if not placed:
            raise Unreadable(f"netlist {path}: statement {number + 1} not read: {statement[:80]}")
        cell, name, pins = placed.groups()
        name = plain(name)
        cells[name] = cell
        if connection.sub("", pins).strip():
            raise Unreadable(f"netlist {path}: connections of instance {name} not read")
        for pin, net, _ in connection.findall(pins):
            if not net:
                continue
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                signals = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                signals = [(pin, plain(net))]
            for pin_name, bit in signals:
                if bit not in nets:
                    raise Unreadable(f"netlist {path}: instance {name} pin {pin_name} on undeclared net {bit}")
                nets[bit].add((name, pin_name))

    for port in ports:
        net = assigned.pop(port, port)
        if net not in nets:
            raise Unreadable(f"netlist {path}: port {port} assigned from undeclared net {net}")
        nets[net].add((None, port))
    if assigned:
        raise Unreadable(f"netlist {path}: assignments to nets that are not ports: {sorted(assigned)[:5]}")
    return nets, cells


def read_spef(path):
    """Each D_NET as its pins and the number of resistor networks that hold its pins and nodes."""
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    names = {}
    sections = {}
    section = None
    net = None
    with source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]

            def fail(reason="not read"):
                raise Unreadable(f"{path} line {number} {reason}: {line.strip()[:100]}")

            def resolve(token):
                if not token.startswith("*"):
                    return plain(token)
                index, _, pin = token.partition(":")
                if index not in names:
                    fail(f"names {index}, which is not in the name map")
                return names[index] + (":" + plain(pin) if pin else "")

            if head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                        "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
                        "*L_UNIT"):
                if section not in (None, "header"):
                    fail()
                section = "header"
            elif head in ("*NAME_MAP", "*PORTS"):
                section = head
            elif head == "*D_NET":
                if net is not None or len(fields) != 3:
                    fail()
                token = fields[1]
                net = {"name": resolve(token), "token": token, "pins": set(), "nodes": {}}
                section = "*D_NET"
            elif head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail()
                section = head
            elif head == "*END":
                if net is None:
                    fail()
                if net["name"] in sections:
                    fail("repeats a net")
                sections[net["name"]] = (net["pins"], networks(net))
                net = None
                section = None
            elif section == "*NAME_MAP":
                if len(fields) != 2 or not re.fullmatch(r"\*\d+", head):
                    fail()
                names[head] = plain(fields[1])
            elif section == "*PORTS":
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    fail()
            elif section == "*CONN":
                if head == "*I" and len(fields) >= 3 and ":" in fields[1]:
                    instance_name, _, pin = resolve(fields[1]).rpartition(":")
                    net["pins"].add((instance_name, pin))
                elif head == "*P" and len(fields) >= 3:
                    net["pins"].add((None, resolve(fields[1])))
                else:
                    fail()
                net["nodes"].setdefault(fields[1], fields[1])
            elif section == "*CAP":
                if len(fields) == 3:
                    node(net, fields[1], fail)
                elif len(fields) != 4:
                    fail()
                try:
                    float(fields[-1])
                except ValueError:
                    fail()
            elif section == "*RES":
                if len(fields) != 4:
                    fail()
                try:
                    float(fields[3])
                except ValueError:
                    fail()
                join(net, node(net, fields[1], fail), node(net, fields[2], fail))
            else:
                fail()
    if net is not None:
        raise Unreadable(f"{path}: D_NET {net['name']} has no *END")
    if section is None and not sections and not names:
        raise Unreadable(f"{path}: no SPEF content")
    return sections


def node(net, token, fail):
    """A node of the net: one of its pins, or one of its own internal nodes."""
    if token in net["nodes"]:
        return find(net, token)
    if token.partition(":")[0] == net["token"] and token.partition(":")[2].isdigit():
        net["nodes"][token] = token
        return token
    fail(f"names node {token}, which is neither a pin nor a node of {net['name']}")


def find(net, token):
    parents = net["nodes"]
    while parents[token] != token:
        parents[token] = parents[parents[token]]
        token = parents[token]
    return token


def join(net, first, second):
    net["nodes"][find(net, first)] = find(net, second)


def networks(net):
    return len({find(net, token) for token in net["nodes"]})


def driver(pins, cells):
    for instance_name, pin in sorted(pins, key=str):
        if instance_name is None:
            continue
        if re.fullmatch(r"(X|Y|Q|Q_N|L_LO|L_HI|GCLK|[AB]_DOUT\[\d+\])", pin):
            return f"{instance_name}/{pin} {cells.get(instance_name, '?')}"
    ports = [pin for instance_name, pin in pins if instance_name is None]
    return f"port {ports[0]}" if ports else "no driver"


def check(spef, nets, cells):
    """The nets of one SPEF file that fail, as (kind, net, detail)."""
    sections = read_spef(spef)
    found = []
    for name, pins in sorted(nets.items()):
        if len(pins) < 2:
            continue
        if name not in sections:
            found.append(("no section", name, driver(pins, cells)))
            continue
        extracted, count = sections[name]
        for instance_name, pin in sorted(pins - extracted, key=str):
            found.append(("missing pin", name, f"{instance_name or 'port'}:{pin}"))
        for instance_name, pin in sorted(extracted - pins, key=str):
            found.append(("extra pin", name, f"{instance_name or 'port'}:{pin}"))
        if count > 1:
            found.append(("split", name, f"{count} networks, driver {driver(pins, cells)}"))
    for name in sorted(set(sections) - set(nets)):
        found.append(("extra pin", name, "net not in the netlist"))
    return found, len(sections)


# Every net of two or more pins needs a D_NET section in each SPEF file that names each of its pins and whose
# resistors join them into one network. A net that the extractor splits is timed as if its loads hung on no
# wire. The exit status is 1 when nets are found and 2 when an input cannot be read.
def main():
    parser = argparse.ArgumentParser(description="nets whose extracted parasitics do not join all their pins")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written with the SPEF")
    parser.add_argument("--report", help="file for the report, which is also printed")
    parser.add_argument("spef", nargs="+", help="SPEF files to judge")
    arguments = parser.parse_args()

    lines = []
    status = judge(arguments, lines)
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


def judge(arguments, lines):
    try:
        nets, cells = read_netlist(arguments.netlist)
        pinned = sum(1 for pins in nets.values() if len(pins) >= 2)
        totals = dict.fromkeys(KINDS, 0)
        failing = set()
        for spef in arguments.spef:
            found, sections = check(spef, nets, cells)
            lines.append(f"{spef}: {sections} D_NET sections, {pinned} nets of two or more pins in the netlist")
            for kind, name, detail in found:
                lines.append(f"{kind}: {name} ({detail}) in {spef}")
                totals[kind] += 1
                failing.add(name)
    except Unreadable as error:
        lines.append(f"extracted nets: FAIL, cannot be judged: {error}")
        return 2

    if not failing:
        lines.append(f"extracted nets: PASS, {pinned} nets whole in {len(arguments.spef)} files")
        return 0
    counts = ", ".join(f"{totals[kind]} {kind}" for kind in KINDS)
    lines.append(f"extracted nets: FAIL, {len(failing)} nets not whole in {len(arguments.spef)} files ({counts})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
