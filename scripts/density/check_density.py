#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "donousa_me"

# rule values, as the kit's density deck reads them: the process file over the defaults
DEFAULT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
PROCESS_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

# GDS layers of each density layer, as the kit's density deck counts them: drawing and filler, the mask too for
# Activ, less the slits of a metal
LAYERS = (
    ("Activ", ((1, 0), (1, 22), (1, 20)), ()),
    ("GatPoly", ((5, 0), (5, 22)), ()),
    ("Metal1", ((8, 0), (8, 22)), ((8, 24),)),
    ("Metal2", ((10, 0), (10, 22)), ((10, 24),)),
    ("Metal3", ((30, 0), (30, 22)), ((30, 24),)),
    ("Metal4", ((50, 0), (50, 22)), ((50, 24),)),
    ("Metal5", ((67, 0), (67, 22)), ((67, 24),)),
    ("TopMetal1", ((126, 0), (126, 22)), ((126, 24),)),
    ("TopMetal2", ((134, 0), (134, 22)), ((134, 24),)),
)

# TopMetal2 belongs to the chip, so the block leaves it empty.
MAY_BE_EMPTY = ("TopMetal2",)

# die boundary, in the kit's order of preference, before the layout's extent
BOUNDARIES = (("prBoundary", (189, 0)), ("EdgeSeal boundary", (39, 4)))

# Each rule is the kit's name and the key of its value. GatPoly, TopMetal1 and TopMetal2 have no window rule, so
# their windows are those of the metals and are reported for information.
RULES = {
    "Activ": {"global_min": ("AFil.g", "AFil_g"), "global_max": ("AFil.g1", "AFil_g1"),
              "window_min": ("AFil.g2", "AFil_g2"), "window_max": ("AFil.g3", "AFil_g3"), "window": "AFil_g_w"},
    "GatPoly": {"global_min": ("GFil.g", "GFil_g"), "window": "MFil_h_w"},
    "Metal1": {"global_min": ("M1.j", "M1_j"), "global_max": ("M1.k", "M1_k"),
               "window_min": ("M1Fil.h", "MFil_h"), "window_max": ("M1Fil.k", "MFil_k"), "window": "MFil_h_w"},
    "TopMetal1": {"global_min": ("TM1.c", "TM1_c"), "global_max": ("TM1.d", "TM1_d"), "window": "MFil_h_w"},
    "TopMetal2": {"global_min": ("TM2.c", "TM2_c"), "global_max": ("TM2.d", "TM2_d"), "window": "MFil_h_w"},
}
for number in range(2, 6):
    RULES["Metal%d" % number] = {
        "global_min": ("M%d.j" % number, "Mn_j"), "global_max": ("M%d.k" % number, "Mn_k"),
        "window_min": ("M%dFil.h" % number, "MFil_h"), "window_max": ("M%dFil.k" % number, "MFil_k"),
        "window": "MFil_h_w"}

# The kit's density deck steps its windows by half their size and adds a last row and column flush with the
# top and right edges of the die.
WINDOW_STEP = 0.5

# Areas are summed over cells of at most this size, whose edges include every window edge, so that the
# cells can be counted in parallel and each window is a sum of whole cells.
CELL_UM = 200.0

layout = None
top_cell = None
layer_indexes = {}


class CheckError(Exception):
    pass


def read_rules(pdk_root):
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set, so the kit's density rules cannot be read")
    values = {}
    sources = []
    for name in (DEFAULT_RULES, PROCESS_RULES):
        path = os.path.join(pdk_root, name)
        try:
            with open(path, encoding="utf-8") as handle:
                values.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError("cannot read the kit's rules from %s: %s" % (path, error))
        sources.append(path)

    rules = {}
    for layer, entries in RULES.items():
        rules[layer] = {}
        for kind, entry in entries.items():
            key = entry if kind == "window" else entry[1]
            try:
                value = float(values[key])
            except (KeyError, TypeError, ValueError):
                raise CheckError("no value %s in the kit's rules for %s" % (key, layer))
            if kind == "window" and value <= 0 or kind != "window" and not 0 < value <= 1:
                raise CheckError("value %s = %s of the kit's rules is out of range" % (key, value))
            rules[layer][kind] = value if kind == "window" else (entry[0], value)
    return rules, sources


def read_layout(path, top_name):
    global layout, top_cell
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError("no KLayout module in %s: %s" % (sys.executable, error))
    if not os.path.isfile(path):
        raise CheckError("no layout %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    if top_name:
        top_cell = layout.cell(top_name)
        if top_cell is None:
            raise CheckError("no cell %s in %s" % (top_name, path))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError("%d top cells in %s, name one with --top" % (len(tops), path))
        top_cell = tops[0]

    for name, materials, slits in LAYERS:
        found = [(layer, layout.find_layer(*layer)) for layer in materials + slits]
        present = {layer: index for layer, index in found if index is not None}
        drawing = present.get(materials[0])
        if (drawing is None or top_cell.bbox_per_layer(drawing).empty()) and name not in MAY_BE_EMPTY:
            raise CheckError("no shapes on %s (%d/%d) in %s" % ((name,) + materials[0] + (path,)))
        layer_indexes[name] = ([present[layer] for layer in materials if layer in present],
                               [present[layer] for layer in slits if layer in present])


def read_die():
    for name, layer in BOUNDARIES:
        index = layout.find_layer(*layer)
        if index is not None and not top_cell.bbox_per_layer(index).empty():
            return top_cell.bbox_per_layer(index), "%s (%d/%d)" % ((name,) + layer)
    box = top_cell.bbox()
    if box.empty() or box.width() == 0 or box.height() == 0:
        raise CheckError("the layout has no extent")
    return box, "the layout's extent, since it has no prBoundary (189/0) or EdgeSeal boundary (39/4)"


def window_starts(low, high, size, step):
    if high - low <= size:
        return [low], high - low
    starts = list(range(low, high - size + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts, size


def cell_edges(low, high, edges, most):
    points = sorted(set(edges) | {low, high})
    result = [points[0]]
    for start, end in zip(points, points[1:]):
        parts = max(1, -(-(end - start) // most))
        result += [start + (end - start) * part // parts for part in range(1, parts + 1)]
    return result


def material_area(task):
    import klayout.db as db
    name, left, bottom, right, top = task
    box = db.Box(left, bottom, right, top)
    materials, slits = layer_indexes[name]
    # Build each region from its shape iterator. Region.insert of a hierarchical iterator gave areas up to a
    # quarter too large on this layout.
    material = db.Region()
    for index in materials:
        material += db.Region(top_cell.begin_shapes_rec_overlapping(index, box))
    for index in slits:
        material -= db.Region(top_cell.begin_shapes_rec_overlapping(index, box))
    return task, material.area(box)


def measure(die, rules, threads):
    dbu = layout.dbu
    grids = {}
    for name, _, _ in LAYERS:
        size = int(round(rules[name]["window"] / dbu))
        if size not in grids:
            step = int(round(size * WINDOW_STEP))
            xs, width = window_starts(die.left, die.right, size, step)
            ys, height = window_starts(die.bottom, die.top, size, step)
            grids[size] = {"windows": [(x, y, x + width, y + height) for x in xs for y in ys], "step": step}
    x_edges = [edge for grid in grids.values() for window in grid["windows"] for edge in (window[0], window[2])]
    y_edges = [edge for grid in grids.values() for window in grid["windows"] for edge in (window[1], window[3])]
    most = int(round(CELL_UM / dbu))
    xs = cell_edges(die.left, die.right, x_edges, most)
    ys = cell_edges(die.bottom, die.top, y_edges, most)

    tasks = [(name, left, bottom, right, top) for name, _, _ in LAYERS if layer_indexes[name][0]
             for left, right in zip(xs, xs[1:]) for bottom, top in zip(ys, ys[1:])]
    areas = {}
    # Workers are forked after the layout is read, so each one shares it rather than reading it again.
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for task, area in pool.imap_unordered(material_area, tasks, chunksize=4):
            areas[task] = area

    results = {}
    die_area = die.width() * die.height()
    for name, _, _ in LAYERS:
        cells = [(task[1:], area) for task, area in areas.items() if task[0] == name]
        size = int(round(rules[name]["window"] / dbu))
        densities = []
        for window in grids[size]["windows"]:
            inside = sum(area for (left, bottom, right, top), area in cells
                         if left >= window[0] and right <= window[2] and bottom >= window[1] and top <= window[3])
            densities.append((inside / ((window[2] - window[0]) * (window[3] - window[1])), window))
        results[name] = {
            "global": sum(area for _, area in cells) / die_area,
            "highest": max(densities),
            "lowest": min(densities),
            "windows": len(densities),
            "size": size * dbu,
            "step": grids[size]["step"] * dbu,
        }
    return results, len(tasks)


def judge(name, result, rules):
    failures = []
    shortfalls = []
    layer_rules = rules[name]
    checks = (("global_max", result["global"], None), ("window_max", result["highest"][0], result["highest"][1]))
    for kind, value, window in checks:
        if kind in layer_rules and value > layer_rules[kind][1]:
            rule, limit = layer_rules[kind]
            where = " window at %s" % corner(window) if window else " over the die"
            failures.append("%s %.2f%%%s above %s %.0f%%" % (name, 100 * value, where, rule, 100 * limit))
    for kind, value in (("global_min", result["global"]), ("window_min", result["lowest"][0])):
        if kind in layer_rules and value < layer_rules[kind][1]:
            shortfalls.append(layer_rules[kind][0])
    return failures, shortfalls


def corner(window):
    return "%.1f, %.1f um" % (window[0] * layout.dbu, window[1] * layout.dbu)


def limit_text(layer_rules, kinds):
    texts = ["%.0f%% %s" % (100 * layer_rules[kind][1], layer_rules[kind][0]) for kind in kinds if kind in layer_rules]
    return ", ".join(texts) or "none"


def table(results, rules):
    header = ("layer", "global", "highest window", "its lower left", "lowest window", "maximum", "minimum before fill",
              "result")
    rows = [header]
    failures = []
    for name, _, _ in LAYERS:
        result = results[name]
        layer_failures, shortfalls = judge(name, result, rules)
        failures += layer_failures
        verdict = "FAIL" if layer_failures else "pass"
        if shortfalls:
            verdict += ", under %s" % " and ".join(shortfalls)
        rows.append((name, "%.2f%%" % (100 * result["global"]), "%.2f%%" % (100 * result["highest"][0]),
                     corner(result["highest"][1]) if result["highest"][0] > 0 else "-",
                     "%.2f%%" % (100 * result["lowest"][0]),
                     limit_text(rules[name], ("global_max", "window_max")),
                     limit_text(rules[name], ("global_min", "window_min")), verdict))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Metal and Activ density of the final layout against the kit's rules.")
    parser.add_argument("gds", nargs="?", default=os.path.join(ROOT, "build", "final", TOP + ".gds"))
    parser.add_argument("--report", default=os.environ.get("DENSITY_REPORT",
                                                           os.path.join(ROOT, "build", "reports", "density.txt")))
    parser.add_argument("--top", help="top cell, if the layout holds several")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    lines = ["Density of %s" % arguments.gds]
    try:
        rules, sources = read_rules(os.environ.get("PDK_ROOT"))
        read_layout(arguments.gds, arguments.top)
        die, die_source = read_die()
        results, cells = measure(die, rules, max(1, arguments.threads))
        dbu = layout.dbu
        metal = results["Metal1"]
        lines += [
            "top cell %s, die %.3f x %.3f um (%.4f mm2) from %s" % (
                top_cell.name, die.width() * dbu, die.height() * dbu, die.width() * die.height() * dbu ** 2 / 1e6,
                die_source),
            "rules from %s" % " over ".join(reversed(sources)),
            "windows of %.0f x %.0f um stepped by %.0f um, %d windows a layer, %d cells counted on %d threads" % (
                metal["size"], metal["size"], metal["step"], metal["windows"], cells, arguments.threads),
            "The chip's fill comes later, so a minimum is reported for information and only a maximum fails.",
            "",
        ]
        rows, failures = table(results, rules)
        lines += rows + ["", "took %.0f s" % (time.time() - started)]
        if failures:
            verdict = "DENSITY FAIL %d above the maximum: %s" % (len(failures), "; ".join(failures))
        else:
            verdict = "DENSITY PASS %d layers under their maximum over the die and in every window" % len(LAYERS)
    except CheckError as error:
        verdict = "DENSITY FAIL %s" % error
    except Exception as error:
        verdict = "DENSITY FAIL %s: %s" % (type(error).__name__, error)
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    except OSError as error:
        print("DENSITY FAIL cannot write %s: %s" % (arguments.report, error.strerror))
        return 1
    return 0 if verdict.startswith("DENSITY PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
