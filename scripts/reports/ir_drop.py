#!/usr/bin/env python3
import csv
import json
import os
import re
import sys
import tomllib

from report_start import Report

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CONFIG = os.path.join(ROOT, "signoff", "donousa_me.toml")
LIMITS = os.path.join(ROOT, "signoff", "donousa_me.limits.toml")
SCALE = 1.25
RAILS = {"VDD": "power", "VSS": "ground"}
TAPS = 5
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]


command = Report("IR DROP REPORT", "ir_drop.py SIGNOFF_RUN REPORT")
run, report_path = command.run, command.path
fail = command.fail


def need(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    return path


# figures of the whole sign-off run
report_json = need(os.path.join(run, "report.json"))
try:
    with open(report_json) as file:
        report = json.load(file)
    figures = report["figures"]
    ir_check = report["checks"]["ir"]
    ir_items = {item["name"]: item["text"] for item in ir_check["items"]}
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_json} cannot be read: {error!r}")


def figure(name):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"no figure {name} in {report_json}")
    return float(figures[name])


power_mw = figure("power_mw")
worst_pct = figure("ir_drop_pct")
worst_mv = figure("ir_drop_mv")
die_width = figure("die_width_um")
die_height = figure("die_height_um")

# the specification's limit at the workload's power, and at 1.25 times
with open(LIMITS, "rb") as file:
    limit_pct = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
if not isinstance(limit_pct, (int, float)):
    fail(f"no ir_drop_pct under [limits] in {LIMITS}")
with open(CONFIG, "rb") as file:
    configured = tomllib.load(file).get("power", {}).get("sources", {})


# The drop run's script holds the supply voltage and the sources it placed, in database units.
def solve_setup(rail):
    path = need(os.path.join(run, "ir", f"{rail}.tcl"))
    with open(path) as file:
        text = file.read()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not volts or not sources:
        fail(f"{path} gives no supply voltage or no sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes:
        fail(f"{path} lists no source box")
    return float(volts.group(1)), [(layer, *[int(value) for value in box]) for layer, *box in boxes]


# Worst drop of a rail and where it lies. Many pins can share the worst voltage, so the pin that the ir check
# names is taken where it is among them.
def worst_drop(rail, volts, named):
    path = need(os.path.join(run, "ir", f"{rail}.voltage.csv"))
    worst = None
    named_pin = None
    count = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != VOLTAGE_HEADER:
            fail(f"{path} has an unknown header")
        for number, row in enumerate(reader, start=2):
            try:
                instance, terminal, layer, x, y, voltage = row
                drop = volts - float(voltage) if RAILS[rail] == "power" else float(voltage)
                x, y = float(x), float(y)
            except ValueError:
                fail(f"{path} line {number} cannot be read: {row}")
            count += 1
            if instance.replace("\\", "") == named:
                named_pin = (drop, instance, terminal, layer, x, y)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, terminal, layer, x, y)
    if worst is None:
        fail(f"{path} holds no pin")
    if named_pin and named_pin[0] >= worst[0] - 1e-6:
        worst = named_pin
    return worst, count


# Current leaves a source through the segments with one end on a source node and the other elsewhere. Every
# other node of the rail is below the source, so each such segment carries current out of it.
def tap_currents(rail, sources):
    path = need(os.path.join(run, "ir", f"{rail}.current.csv"))
    boxes = [(layer, x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000) for layer, x1, y1, x2, y2 in sources]

    def source_of(layer, x, y):
        for index, (source_layer, x1, y1, x2, y2) in enumerate(boxes):
            if layer == source_layer and x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                return index
        return None

    currents = [0.0] * len(boxes)
    with open(path, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != CURRENT_HEADER:
            fail(f"{path} has an unknown header")
        for number, row in enumerate(reader, start=2):
            try:
                start = source_of(row[0], float(row[1]), float(row[2]))
                end = source_of(row[3], float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
            except (ValueError, IndexError):
                fail(f"{path} line {number} cannot be read: {row}")
            if (start is None) != (end is None):
                currents[start if start is not None else end] += amps
    return boxes, [1000.0 * amps for amps in currents]


rails = {}
for rail in RAILS:
    text = ir_items.get(f"drop/{rail}")
    stated = re.match(r"([0-9.]+) %.* at (\S+) \(", text or "")
    if not stated:
        fail(f"no drop/{rail} result in the ir check of {report_json}")
    volts, sources = solve_setup(rail)
    (drop, instance, terminal, layer, x, y), pins = worst_drop(rail, volts, stated.group(2))
    boxes, taps = tap_currents(rail, sources)

    # The sources of the run must be those of the sign-off configuration, which also confirms the units.
    centres = sorted((round((x1 + x2) / 2, 2), round((y1 + y2) / 2, 2)) for _, x1, y1, x2, y2 in boxes)
    listed = sorted((round(source[1], 2), round(source[2], 2)) for source in configured.get(rail, []))
    if centres != listed:
        fail(f"the sources of ir/{rail}.tcl {centres} are not those of {CONFIG} {listed}")

    # the check's own figure for the rail
    pct = 100.0 * drop / volts
    if abs(pct - float(stated.group(1))) > 0.005:
        fail(f"{rail} drops {pct:.4f}% in ir/{rail}.voltage.csv, the ir check states {stated.group(1)}%")

    drawn = power_mw / volts
    if abs(sum(taps) - drawn) > 0.02 * drawn:
        fail(f"the {rail} taps deliver {sum(taps):.2f} mA, the workload draws {drawn:.2f} mA at {volts:g} V")
    rails[rail] = dict(volts=volts, drop=drop, pct=pct, instance=instance, terminal=terminal, layer=layer, x=x, y=y,
                       pins=pins, boxes=boxes, taps=taps, drawn=drawn)

worse = max(rails, key=lambda rail: rails[rail]["pct"])
if abs(rails[worse]["pct"] - worst_pct) > 0.005 or abs(1000.0 * rails[worse]["drop"] - worst_mv) > 0.005:
    fail(f"the figures ir_drop_pct {worst_pct:.4f} and ir_drop_mv {worst_mv:.3f} are not the worse rail's "
         f"{rails[worse]['pct']:.4f}% and {1000.0 * rails[worse]['drop']:.3f} mV")

limit_scaled = SCALE * limit_pct
sites = [(i + 0.5) * die_width / TAPS for i in range(TAPS)]
centre_y = die_height / 2


def nearest_site(x):
    return min(range(TAPS), key=lambda i: abs(sites[i] - x))


lines = [
    "Static IR drop at the workload's power",
    "",
    f"run             {run}, report.json and ir/",
    f"workload        {power_mw:.2f} mW of the bench run +test=workload, {SCALE * power_mw:.2f} mW at {SCALE:g} times",
    f"supply          {rails['VDD']['volts']:g} V, ideal at each rail's {len(rails['VDD']['boxes'])} sources",
    f"limit           {limit_pct:g}% at the workload's power (the specification's ir_drop_pct), "
    f"{limit_scaled:g}% at {SCALE:g} times",
    f"scaling         the drop of a static solve grows linearly with the current, so the drop at {SCALE:g} times "
    f"is {SCALE:g} times the drop",
    *[f"ir check        {note}" for note in ir_check.get("notes", [])],
    "",
    f"{'rail':5} {'pins':>7} {'drop (mV)':>9} {'drop':>7} {'at ' + format(SCALE, 'g') + 'x (mV)':>14} "
    f"{'at ' + format(SCALE, 'g') + 'x':>8} {'limit':>6}  result  worst pin, layer and location (um)",
]
for rail, values in rails.items():
    scaled = SCALE * values["pct"]
    distance = min(abs((x1 + x2) / 2 - values["x"]) + abs((y1 + y2) / 2 - values["y"])
                   for _, x1, y1, x2, y2 in values["boxes"])
    lines.append(f"{rail:5} {values['pins']:7d} {1000 * values['drop']:9.3f} {values['pct']:6.3f}% "
                 f"{1000 * SCALE * values['drop']:14.3f} {scaled:7.3f}% {limit_scaled:5g}%  "
                 f"{'PASS' if scaled <= limit_scaled else 'OVER':6}  {values['instance']} {values['terminal']}, "
                 f"{values['layer']} at ({values['x']:.2f}, {values['y']:.2f}), {distance:.0f} um Manhattan from the "
                 f"nearest source")
lines += [
    "",
    f"The block's own drop at {SCALE:g} times takes {rails['VDD']['pct'] * SCALE:.3f}% on VDD and "
    f"{rails['VSS']['pct'] * SCALE:.3f}% on VSS of the {limit_scaled:g}%.",
    "The chip's drop up to the taps adds to these at every cell, which leaves it "
    + " and ".join(f"{limit_scaled - SCALE * rails[rail]['pct']:.3f}% "
                   f"({10 * rails[rail]['volts'] * (limit_scaled - SCALE * rails[rail]['pct']):.2f} mV) on {rail}"
                   for rail in rails) + ".",
    "",
    "Current at the sources, summed over the segments that leave each source box",
    "",
    f"{'rail':5} {'tap':>3} {'site x':>8} {'source centre (um)':>20} {'box (um)':>24} {'current (mA)':>12} "
    f"{'at ' + format(SCALE, 'g') + 'x (mA)':>14}",
]
for rail, values in rails.items():
    for (layer, x1, y1, x2, y2), milliamps in sorted(zip(values["boxes"], values["taps"]), key=lambda pair: pair[0][1]):
        site = nearest_site((x1 + x2) / 2)
        lines.append(f"{rail:5} {site + 1:3d} {sites[site]:8.2f} {'(' + format((x1 + x2) / 2, '.2f') + ', ' + format((y1 + y2) / 2, '.2f') + ')':>20} "
                     f"{layer + ' ' + format(x2 - x1, 'g') + ' x ' + format(y2 - y1, 'g'):>24} "
                     f"{milliamps:12.3f} {SCALE * milliamps:14.3f}")
    lines.append(f"{rail:5} {'all':>3} {'':8} {'':>20} {'':>24} {sum(values['taps']):12.3f} "
                 f"{SCALE * sum(values['taps']):14.3f}   workload power over supply {values['drawn']:.3f} mA")
lines += [
    "",
    f"Tap sites lie at x = (i + 0.5) W/{TAPS} on the centreline y = {centre_y:g} um of the {die_width:g} um wide die.",
    "",
    f"IR DROP VDD {rails['VDD']['pct']:.3f}% and VSS {rails['VSS']['pct']:.3f}% at the workload's power, "
    f"{SCALE * rails['VDD']['pct']:.3f}% and {SCALE * rails['VSS']['pct']:.3f}% at {SCALE:g} times, "
    f"limits {limit_pct:g}% and {limit_scaled:g}%",
]
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path + ".part", "w") as file:
    file.write("\n".join(lines) + "\n")
os.replace(report_path + ".part", report_path)
print(lines[-1])
