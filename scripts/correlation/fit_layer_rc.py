"""Fit wire resistance and capacitance per routing layer to the kit's extraction of a routed layout.

Usage: fit_layer_rc.py ROUTED.def NOMINAL.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH_UM = 30.0


def routed_lengths(def_path):
    lengths = {}
    vias = {}
    units = None
    net = None
    in_nets = False
    with open(def_path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                vias[net] = 0
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if net is None or not match or match.group(1) not in LAYERS + ["Metal1"]:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                if layer in LAYERS:
                    lengths[net][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point

            # a via name after the last point
            tail = rest.split(")")[-1].strip().rstrip(";").strip()
            if re.match(r"^[A-Za-z]", tail) and not tail.startswith("RECT"):
                vias[net] += 1
    if units is None:
        sys.exit(f"FIT FAIL no distance units in {def_path}")
    return {net: {layer: value / units for layer, value in row.items()} for net, row in lengths.items()}, vias


def extracted(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(spef_path) as file:
        for line in file:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"FIT FAIL capacitance unit {line.strip()}, expected 1 PF")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2]) * 1000.0
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"FIT FAIL no nets in {spef_path}")
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, vias = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])

    # nets long enough to weigh
    names = [net for net, row in lengths.items()
             if net in capacitance and sum(row.values()) >= MINIMUM_LENGTH_UM]
    if len(names) < 1000:
        sys.exit(f"FIT FAIL only {len(names)} routed nets of {MINIMUM_LENGTH_UM:.0f} um or more")
    rows = np.array([[lengths[net][layer] for layer in LAYERS] + [vias[net]] for net in names])
    capacitances = np.array([capacitance[net] for net in names])
    resistances = np.array([resistance[net] for net in names])

    # least squares, one coefficient a layer and one a via
    fit_c = np.linalg.lstsq(rows, capacitances, rcond=None)[0]
    fit_r = np.linalg.lstsq(rows, resistances, rcond=None)[0]
    print(f"{len(names)} nets of {MINIMUM_LENGTH_UM:.0f} um or more")
    print(f"{'layer':8} {'ohm/um':>8} {'fF/um':>8}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {fit_r[index]:8.3f} {fit_c[index]:8.4f}")
    print(f"{'via':8} {fit_r[-1]:8.2f} {fit_c[-1]:8.4f}  (ohm and fF per via)")

    # whole nets, vias included, for the placement estimate
    total = rows[:, :len(LAYERS)].sum(axis=1)
    for shortest in (300, 800):
        long = total >= shortest
        print(f"nets of {shortest} um or more: {long.sum()}, median {np.median(resistances[long] / total[long]):.3f} "
              f"ohm/um and {np.median(capacitances[long] / total[long]):.4f} fF/um with their vias")


if __name__ == "__main__":
    main()
