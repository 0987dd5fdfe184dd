import csv
import os
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20.0

database_path = os.environ.get("INPUT", "build/final/final.odb")
currents_dir = os.environ.get("CURRENTS", "build/signoff/full/ir")
lef_path = os.environ.get("TECH_LEF",
                          os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
nets = os.environ.get("NETS", "VDD VSS").split()
scale = float(os.environ.get("CURRENT_SCALE", "1.25"))
fraction = float(os.environ.get("LIMIT_FRACTION", "0.60"))
report_path = os.environ.get("REPORT")

# Remove an earlier report first, so that a run that cannot finish leaves none behind.
if report_path and os.path.exists(report_path):
    os.remove(report_path)


def fail(reason):
    print(f"ELECTROMIGRATION FAIL {reason}")
    sys.exit(1)


# An error of any kind is a failure with its message as the result line.
def report_error(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"ELECTROMIGRATION FAIL cannot run: {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = report_error


# DC limits and minimum widths from the technology LEF
def read_lef(path):
    limits, widths, types, order = {}, {}, {}, []
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2 and words[-1] != ";":
                layer = words[1]
                order.append(layer)
            elif layer and words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                types[layer] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits, widths, types, order


limits, minimum_widths, layer_types, layer_order = read_lef(lef_path)


def cut_layer(layer0, layer1):
    if layer0 not in layer_order or layer1 not in layer_order:
        return None
    low, high = sorted((layer_order.index(layer0), layer_order.index(layer1)))
    cuts = [l for l in layer_order[low + 1:high] if layer_types.get(l) == "CUT"]
    return cuts[0] if len(cuts) == 1 else None
if not limits:
    fail(f"no DCCURRENTDENSITY in {lef_path}")

db = odb.dbDatabase.create()
if not os.path.exists(database_path):
    fail(f"no database {database_path}")
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# shapes indexed by layer and bucket
class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, key, box, item):
        x1, y1, x2, y2 = box
        for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                self.buckets.setdefault((key, i, j), []).append((box, item))

    def find(self, key, x, y):
        found = []
        for box, item in self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), []):
            if box[0] - 0.001 <= x <= box[2] + 0.001 and box[1] - 0.001 <= y <= box[3] + 0.001:
                found.append((box, item))
        return found


def microns(rect):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def cut_count(via):
    return sum(1 for box in via.getBoxes() if box.getTechLayer().getType() == "CUT")


wires = Index()
vias = Index()
cell_pins = Index()
for name in nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {database_path}")

    # the grid's wires and vias
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                key = (name, via.getBottomLayer().getName(), via.getTopLayer().getName())
                vias.add(key, microns(box), (via.getName(), cut_count(via)))

                # the via's own metal, which the current crosses on its way to a wire
                x, y = box.getViaXY()
                for metal in via.getBoxes():
                    if metal.getTechLayer().getType() == "ROUTING":
                        wires.add((name, metal.getTechLayer().getName()),
                                  ((x + metal.xMin()) / dbu, (y + metal.yMin()) / dbu,
                                   (x + metal.xMax()) / dbu, (y + metal.yMax()) / dbu), "via metal")
            else:
                wires.add((name, box.getTechLayer().getName()), microns(box), "grid")

    # the supply pins of macros and cells, where the grid's current ends
    for iterm in net.getITerms():
        inst = iterm.getInst()
        kind = "macro pin" if inst.getMaster().isBlock() else "cell pin"
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is None or geometry.getTechLayer().getType() != "ROUTING":
                    continue
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / dbu for corner in corners)
                ys = sorted(corner.y() / dbu for corner in corners)
                wires.add((name, geometry.getTechLayer().getName()), (xs[0], ys[0], xs[1], ys[1]), kind)
                if kind == "cell pin":
                    cell_pins.add((name, geometry.getTechLayer().getName()), (xs[0], ys[0], xs[1], ys[1]),
                                  (inst.getName(), inst.getMaster().getName()))


def wire_width(box, x0, y0, x1, y1):
    if abs(y1 - y0) < 1e-6 and abs(x1 - x0) > 1e-6:
        return box[3] - box[1]
    if abs(x1 - x0) < 1e-6 and abs(y1 - y0) > 1e-6:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# The cells whose supply pins hold a segment's ends, each end in the smallest pin shape that holds it, and the
# narrowest of those shapes across the segment.
def owners(name, layer, where):
    cells, widths = [], []
    for point in (where[:2], where[2:]):
        found = cell_pins.find((name, layer), *point)
        if found:
            box, cell = min(found, key=lambda entry: (entry[0][2] - entry[0][0]) * (entry[0][3] - entry[0][1]))
            widths.append(wire_width(box, *where))
            if cell not in cells:
                cells.append(cell)
    return cells, min(widths) if widths else None


# each segment against its layer's limit
worst = {}
groups = {}
cell_segments = 0
largest_cell_segment = (0.0, None, None)
left_out = {name: [0, 0.0, None, None, None, None] for name in nets}
segments = 0
for name in nets:
    path = os.path.join(currents_dir, f"{name}.current.csv")
    if not os.path.exists(path):
        fail(f"no current file {path}")
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path} has an unknown header: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamps = abs(float(current)) * 1000.0 * scale
            except ValueError:
                fail(f"{path} line {number} cannot be read: {row}")
            segments += 1

            if layer0 == layer1:
                layer = layer0
                where = (x0, y0, x1, y1)
                if layer not in limits:
                    fail(f"the technology LEF gives {layer} no DC limit")
                starts = wires.find((name, layer), x0, y0)
                ends = wires.find((name, layer), x1, y1)
                if not starts or not ends:
                    fail(f"{path} line {number}: no {layer} shape of {name} holds ({x0}, {y0})-({x1}, {y1})")
                starts = [(box, item) for box, item in starts if item != "cell pin"]
                ends = [(box, item) for box, item in ends if item != "cell pin"]
                shared = [(box, item) for box, item in starts if (box, item) in ends]
                if shared:
                    width, kind = max((wire_width(box, x0, y0, x1, y1), item) for box, item in shared)
                elif starts and ends:
                    # A segment from one shape of the grid to another, such as a rail into a via's metal,
                    # is judged at the narrower of the two.
                    width = min(max(wire_width(box, x0, y0, x1, y1) for box, _ in starts),
                                max(wire_width(box, x0, y0, x1, y1) for box, _ in ends))
                    kind = "junction"
                else:
                    # A segment with an end only in a cell's supply pin lies in the cell's own layout, whose
                    # current density the library answers for. It is counted and its largest current shown.
                    cell_segments += 1
                    if milliamps / scale > largest_cell_segment[0]:
                        largest_cell_segment = (milliamps / scale, name, where)
                    rail = left_out[name]
                    rail[0] += 1
                    if milliamps / scale > rail[1]:
                        rail[1:] = [milliamps / scale, layer, where, *owners(name, layer, where)]
                    continue
                density = milliamps / width
                unit = "mA/um"
                group = kind
            else:
                candidates = []
                for key in ((name, layer0, layer1), (name, layer1, layer0)):
                    for point in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                        candidates += [item for _, item in vias.find(key, *point)]
                if not candidates:
                    fail(f"{path} line {number}: no via of {name} between {layer0} and {layer1} at ({x0}, {y0})")
                via_name, cuts = min(candidates, key=lambda item: item[1])
                layer = cut_layer(layer0, layer1)
                if layer is None or layer not in limits:
                    fail(f"{path} line {number}: no cut layer with a DC limit between {layer0} and {layer1}")
                width = cuts
                kind = f"via {via_name}"
                where = (x0, y0, x1, y1)
                density = milliamps / cuts
                unit = "mA/cut"
                group = via_name

            ratio = density / limits[layer]
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, unit, width, kind, name, where, milliamps / scale)

            # worst of each rail, layer and kind of shape or via
            group = (name, layer, group)
            count = groups[group][-1] + 1 if group in groups else 1
            if group not in groups or ratio > groups[group][0]:
                groups[group] = (ratio, density, unit, width, where, milliamps / scale, count)
            else:
                groups[group] = groups[group][:-1] + (count,)

if segments == 0:
    fail("no segment in the current files")

failures = 0
lines = [f"{'layer':10} {'current (mA)':>12} {'width or cuts':>14} {'density':>14} {'limit':>8} "
         f"{'share at ' + format(scale, 'g') + 'x':>14}  worst segment"]
for layer in sorted(worst, key=layer_order.index):
    ratio, density, unit, width, kind, name, where, milliamps = worst[layer]
    passed = ratio <= fraction
    failures += not passed
    lines.append(f"{layer:10} {milliamps:12.4f} {width:14g} {density:10.4f} {unit:6} {limits[layer]:6g} "
                 f"{100 * ratio:13.1f}%  {'PASS' if passed else 'FAIL'} {name} {kind} at "
                 f"({where[0]:.2f}, {where[1]:.2f})-({where[2]:.2f}, {where[3]:.2f})")
print("\n".join(lines))

highest = max(worst, key=lambda l: worst[l][0])
summary = (f"{segments} segments of {' '.join(nets)}, {cell_segments} inside cells' supply pins not judged "
           f"(largest {largest_cell_segment[0]:.4f} mA), "
           f"highest {100 * worst[highest][0]:.1f}% of the DC limit on {highest} at {scale:g} times the "
           f"workload's current, bar {100 * fraction:.0f}%")
if failures:
    verdict = f"ELECTROMIGRATION FAIL {failures} layers over the bar: {summary}"
else:
    verdict = f"ELECTROMIGRATION PASS {summary}"


def span(where):
    return f"({where[0]:.2f}, {where[1]:.2f})-({where[2]:.2f}, {where[3]:.2f})"


# the report, from the same figures as the verdict
def write_report(path):
    text = [
        f"Supply electromigration of {' and '.join(nets)}",
        "",
        f"currents        {currents_dir}, the sign-off run's static solve at the workload's power",
        f"database        {database_path}",
        f"DC limits       {lef_path}, DCCURRENTDENSITY AVERAGE in mA/um for wires and mA a cut for vias",
        f"judged at       {scale:g} times the workload's current, against {100 * fraction:.0f}% of the DC limit",
        "",
        "Worst segment of each rail, layer and kind of shape or via",
        "",
        f"{'rail':5} {'layer':10} {'shape or via':34} {'segments':>8} {'current (mA)':>12} "
        f"{'at ' + format(scale, 'g') + 'x (mA)':>14} {'width or cuts':>13} {'density at ' + format(scale, 'g') + 'x':>19} "
        f"{'limit':>6} {'share':>6} {'bar':>4}  result  worst segment",
    ]
    for name in nets:
        for group in sorted((g for g in groups if g[0] == name),
                            key=lambda g: (layer_order.index(g[1]), -groups[g][0], g[2])):
            ratio, density, unit, width, where, milliamps, count = groups[group]
            text.append(f"{name:5} {group[1]:10} {group[2]:34} {count:8d} {milliamps:12.4f} {milliamps * scale:14.4f} "
                        f"{width:13g} {density:12.4f} {unit:6} {limits[group[1]]:6g} {100 * ratio:5.1f}% "
                        f"{100 * fraction:3.0f}%  {'PASS' if ratio <= fraction else 'FAIL':6}  {span(where)}")
    text += [
        "",
        "Shapes: grid is a rail or strap of the grid, via metal the metal of a grid via, macro pin an SRAM's supply",
        "pin, and junction a segment from one shape of the grid to another, judged at the narrower of the two.",
        "",
        "Worst segment of each layer, both rails",
        "",
        *lines,
        "",
        "Not judged",
        "",
        "Segments with an end only inside a standard cell's own supply pin are counted and not judged. They lie on",
        "the cell's rail inside its own layout, which the library characterises and draws, and the drop solver's",
        "mesh reaches them through the pin shapes that overlap the grid's Metal1 rail.",
        "The chip's TopVia2 and TopMetal2 are not part of the block's solve, whose sources are ideal on TopMetal1.",
        f"The share below is what the largest would reach at {scale:g} times as a wire of the narrowest pin shape",
        "that holds its ends. It is given for information, since the mesh joins the rail through those pin shapes",
        "and the metal there is the rail and the pins together.",
        "",
        f"{'rail':5} {'segments':>8} {'largest (mA)':>12} {'at ' + format(scale, 'g') + 'x (mA)':>14}  "
        f"{'layer':8} {'pin width':>9} {'share':>6}  {'segment':36} cells whose pins hold its ends",
    ]
    for name in nets:
        count, milliamps, layer, where, cells, width = left_out[name]
        if count:
            share = f"{100 * milliamps * scale / width / limits[layer]:5.1f}%" if width else "     -"
            text.append(f"{name:5} {count:8d} {milliamps:12.4f} {milliamps * scale:14.4f}  {layer:8} "
                        f"{width or 0:9g} {share}  {span(where):36} "
                        + ", ".join(f"{instance} ({master})" for instance, master in cells))
        else:
            text.append(f"{name:5} {0:8d}")
    text += ["", verdict]
    with open(path + ".part", "w") as file:
        file.write("\n".join(text) + "\n")
    os.replace(path + ".part", path)


if report_path:
    write_report(report_path)
if failures:
    fail(verdict[len("ELECTROMIGRATION FAIL "):])
print(verdict)
