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


def wire_width(box, x0, y0, x1, y1):
    if abs(y1 - y0) < 1e-6 and abs(x1 - x0) > 1e-6:
        return box[3] - box[1]
    if abs(x1 - x0) < 1e-6 and abs(y1 - y0) > 1e-6:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# each segment against its layer's limit
worst = {}
cell_segments = 0
largest_cell_segment = (0.0, None, None)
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
                    continue
                density = milliamps / width
                unit = "mA/um"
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

            ratio = density / limits[layer]
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, unit, width, kind, name, where, milliamps / scale)

if segments == 0:
    fail("no segment in the current files")

failures = 0
print(f"{'layer':10} {'current (mA)':>12} {'width or cuts':>14} {'density':>14} {'limit':>8} "
      f"{'share at ' + format(scale, 'g') + 'x':>14}  worst segment")
for layer in sorted(worst, key=layer_order.index):
    ratio, density, unit, width, kind, name, where, milliamps = worst[layer]
    passed = ratio <= fraction
    failures += not passed
    print(f"{layer:10} {milliamps:12.4f} {width:14g} {density:10.4f} {unit:6} {limits[layer]:6g} "
          f"{100 * ratio:13.1f}%  {'PASS' if passed else 'FAIL'} {name} {kind} at "
          f"({where[0]:.2f}, {where[1]:.2f})-({where[2]:.2f}, {where[3]:.2f})")

highest = max(worst, key=lambda l: worst[l][0])
summary = (f"{segments} segments of {' '.join(nets)}, {cell_segments} inside cells' supply pins not judged "
           f"(largest {largest_cell_segment[0]:.4f} mA), "
           f"highest {100 * worst[highest][0]:.1f}% of the DC limit on {highest} at {scale:g} times the "
           f"workload's current, bar {100 * fraction:.0f}%")
if failures:
    fail(f"{failures} layers over the bar: {summary}")
print(f"ELECTROMIGRATION PASS {summary}")
