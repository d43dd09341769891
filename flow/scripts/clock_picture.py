import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_drawing import QUIET_COLOUR, TEXT_COLOUR, Floorplan, box_of, plain


def fail(text):
    print(f"clock_picture: FAIL {text}")
    sys.exit(1)


if len(sys.argv) not in (4, 5):
    fail("arguments are DATABASE PNG KIT [STAGE]")
database, png_file, kit = sys.argv[1:4]
if len(sys.argv) == 5:
    stage = sys.argv[4]
else:
    stem = os.path.splitext(os.path.basename(database))[0]
    match = re.search(r"\d+_\d+_([A-Za-z]\w*)$", stem)
    stage = match[1] if match else stem

# REGIONS
# These follow the region patterns of cts.tcl, where the first match wins. The correctors are
# not drawn in red as in the unit picture, because red marks the clock gates here.
REGIONS = [
    ("selector", [r"^u_selector/", r"^u_history/"], 0xe07b00),
    ("estimator", [r"^u_backend/estimator/"], 0x8a5a44),
    ("correctors", [r"^u_backend/"], 0x7b4fb8),
    ("shuffle", [r"^u_shuffle/"], 0x2e9a2e),
    ("lanes", [r"^g_lane"], 0x2c6cb0),
    ("control", [r"."], 0xb39200),
]
REGION_NAMES = "|".join(name for name, _, _ in REGIONS)
CLOCKS = ["clk", "apb_clk"]

TRUNK_CELL = re.compile(r"^clock_(clk|apb_clk)_(?:spine_\d+|centre|branch_\w+_\d+)$")
TOP_CELL = re.compile(rf"^clock_(clk|apb_clk)_({REGION_NAMES})_(?:pad\d+|balance\d+_\d+)$")
TREE_CELL = re.compile(rf"^clock_(clk|apb_clk)_({REGION_NAMES})_l(\d+)_\d+$")
DELAY_CELL = re.compile(r"^clock_.+_delay\d+_\d+$")
SUBTREE_CELL = re.compile(r"^clock_.+_l(\d+)_\d+$")
GATE_MASTER = re.compile(r"^(ICGx\w*_ASAP7_75t_\w+|sg13g2_slgcp_1)$")

TRUNK_COLOUR = 0x000000
APB_TRUNK_COLOUR = 0x1f4e5f
GATE_COLOUR = 0xe41a1c
GATED_COLOUR = 0xf08a8a


def region_of(name):
    for region, patterns, _ in REGIONS:
        if any(re.search(pattern, name) for pattern in patterns):
            return region


def faint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - (255 - channel) * share) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# DATABASE
plan = Floorplan(database, fail)
block, micron, die, notch, pixel = plan.block, plan.micron, plan.die, plan.notch, plan.pixel
layer, shape, text, ring = plan.layer, plan.shape, plan.text, plan.ring


def centre_of(inst):
    box = inst.getBBox()
    return kdb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# CLOCK CELLS
# Each cell gets its role from its name. The tree is then walked from each clock port, which
# gives every cell its clock and the cell that drives it.
nodes = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    is_gate = GATE_MASTER.match(inst.getMaster().getName()) is not None
    if not name.startswith("clock_") and not is_gate:
        continue
    node = {"inst": inst, "name": name, "point": centre_of(inst), "clock": None, "region": None, "level": None}
    if is_gate:
        node["kind"], node["region"] = "gate", region_of(name)
    elif match := TRUNK_CELL.match(name):
        node["kind"], node["clock"] = "trunk", match[1]
    elif match := TOP_CELL.match(name):
        node["kind"], node["clock"], node["region"] = "top", match[1], match[2]
    elif match := TREE_CELL.match(name):
        node["kind"], node["clock"], node["region"], node["level"] = "tree", match[1], match[2], int(match[3])
    elif DELAY_CELL.match(name):
        node["kind"] = "delay"
    elif match := SUBTREE_CELL.match(name):
        node["kind"], node["level"] = "subtree", int(match[1])
    else:
        node["kind"] = "other"
    nodes[name] = node
if not any(node["kind"] != "gate" for node in nodes.values()):
    fail(f"{database} holds no clock_ cells")
if not any(node["kind"] == "trunk" for node in nodes.values()):
    fail(f"{database} has clock_ cells but no trunk (spine, centre or branch)")

# The tap is the top level of a region's own tree.
tops = {}
for node in nodes.values():
    if node["kind"] == "tree":
        key = (node["clock"], node["region"])
        if key not in tops or node["level"] > tops[key]["level"]:
            tops[key] = node
taps = set(id(node) for node in tops.values())

# TREE WALK
ports = {}
nets = []
depths = {}
for clock in CLOCKS:
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        continue
    pins = [box_of(pin.getBBox()) for pin in bterm.getBPins()]
    if not pins:
        continue
    port = kdb.Point((pins[0].left + pins[0].right) // 2, (pins[0].bottom + pins[0].top) // 2)
    ports[clock] = port
    waiting = [(bterm.getNet(), {"name": clock, "kind": "port", "point": port, "clock": clock, "region": None, "level": None}, 0)]
    seen = set()
    while waiting:
        net, driver, depth = waiting.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads, sinks = [], []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            node = nodes.get(plain(inst.getName()))
            if node is None:
                sinks.append(centre_of(inst))
                continue
            node["clock"], node["parent"] = clock, driver
            node["gate"] = driver if driver["kind"] == "gate" else driver.get("gate")
            node["tap"] = node if id(node) in taps else driver.get("tap")
            if node["kind"] == "subtree":
                node["region"] = driver["region"]
            loads.append(node)
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    waiting.append((output.getNet(), node, depth + 1))
        nets.append((driver, loads))
        if sinks:
            driver["sinks"] = sinks
            depths.setdefault(clock, []).append(depth)
if not ports:
    fail(f"{database} has no placed clk or apb_clk port")
unreached = [node["name"] for node in nodes.values() if "parent" not in node and node["kind"] != "gate"]

# A delay buffer belongs to the region of the gate below it.
for node in nodes.values():
    if node["kind"] == "gate":
        above = node.get("parent")
        while above is not None and above["kind"] == "delay":
            above["region"] = node["region"]
            above = above.get("parent")

# CELLS
# Every cell is a faint box tinted by its region, so that a tap can be judged against the
# registers it serves. The clock cells themselves stay grey.
tint_layers = {region: layer(faint(colour, 0.22)) for region, _, colour in REGIONS}
clock_cell_layer = layer(faint(0x808080, 0.35))
cell_count = 0
for inst in plan.cells():
    name = plain(inst.getName())
    index = clock_cell_layer if name in nodes else tint_layers[region_of(name)]
    shape(index, box_of(inst.getBBox()))
    cell_count += 1

plan.draw_boundary()
gap = plan.gap

# LINE STYLES
# The apb_clk tree is drawn dashed, with hollow leaf dots, so that it reads apart from clk.
TRUNK_WIDTH = 3.0
TOP_WIDTH = 2.5
GATE_WIDTH = 1.2
GATED_WIDTH = 0.8


def level_width(level):
    return min(2.0, 0.5 + 0.5 * level)


def line(index, points, width, dashed=False):
    width = round(width * pixel)
    if not dashed:
        shape(index, kdb.Path(points, width).polygon())
        return
    dash, space = 6 * pixel, 4 * pixel
    for start, end in zip(points, points[1:]):
        length = start.distance(end)
        step = 0.0
        while step < length:
            stop = min(length, step + dash)
            ends = [kdb.Point(round(start.x + (end.x - start.x) * t / length), round(start.y + (end.y - start.y) * t / length))
                    for t in (step, stop)]
            shape(index, kdb.Path(ends, width).polygon())
            step = stop + space


def dot(index, point, diameter, hollow=False, thickness=0.9):
    radius = round(diameter * pixel / 2)
    circle = kdb.Region(kdb.Polygon.ellipse(kdb.Box(point.x - radius, point.y - radius, point.x + radius, point.y + radius), 24))
    if hollow:
        inner = round(radius - thickness * pixel)
        circle -= kdb.Region(kdb.Polygon.ellipse(kdb.Box(point.x - inner, point.y - inner, point.x + inner, point.y + inner), 24))
    shape(index, circle)


def square(index, point, side, hollow=False):
    half = round(side * pixel / 2)
    box = kdb.Box(point.x - half, point.y - half, point.x + half, point.y + half)
    if hollow:
        ring(box, 1.5 * pixel, index)
    else:
        shape(index, box)


def diamond(index, point, side):
    half = round(side * pixel / 2)
    shape(index, kdb.Polygon([kdb.Point(point.x - half, point.y), kdb.Point(point.x, point.y + half),
                              kdb.Point(point.x + half, point.y), kdb.Point(point.x, point.y - half)]))


# Layers are stacked in this order, so that lines lie over the cells and markers over lines.
level_lines = {region: layer(colour) for region, _, colour in REGIONS}
gated_lines = layer(GATED_COLOUR)
top_lines = {region: layer(colour) for region, _, colour in REGIONS}
trunk_lines = {"clk": layer(TRUNK_COLOUR), "apb_clk": layer(APB_TRUNK_COLOUR)}
gate_lines = layer(GATE_COLOUR)
leaf_marks = {region: layer(colour) for region, _, colour in REGIONS}
tap_fill = layer(0xffffff)
top_marks = {region: layer(colour) for region, _, colour in REGIONS}
gate_marks = layer(GATE_COLOUR)
trunk_marks = {"clk": layer(TRUNK_COLOUR), "apb_clk": layer(APB_TRUNK_COLOUR)}
halo = layer(0xffffff)
label_layers = {region: layer(colour) for region, _, colour in REGIONS}
clock_labels = {"clk": layer(TRUNK_COLOUR), "apb_clk": layer(APB_TRUNK_COLOUR)}
title_layer = layer(TEXT_COLOUR)
quiet_layer = layer(QUIET_COLOUR)

# NETS
# A net is drawn from its driver to each load, in the style of the driver. A clock gate and
# the delay buffer ahead of it are always joined in red to the net they take their clock from.
notch_crossings = []
kept_clear = kdb.Edges()
for driver, loads in nets:
    dashed = driver["clock"] == "apb_clk"
    for load in loads:
        points = [driver["point"], load["point"]]
        if load["kind"] in ("gate", "delay"):
            line(gate_lines, points, GATE_WIDTH, dashed)
            kept_clear.insert(kdb.Edge(*points))
        elif driver["kind"] in ("port", "trunk"):
            line(trunk_lines[driver["clock"]], points, TRUNK_WIDTH, dashed)
            kept_clear.insert(kdb.Edge(*points))
            if not (kdb.Edges([kdb.Edge(*points)]) & kdb.Region(notch)).is_empty():
                notch_crossings.append(f"{driver['name']} to {load['name']}")
        elif driver["kind"] == "top" or id(driver) in taps:
            line(top_lines[driver["region"]], points, TOP_WIDTH, dashed)
        elif driver["kind"] == "gate":
            line(gated_lines, points, GATED_WIDTH, dashed)
        elif driver["kind"] in ("tree", "subtree") and driver["level"] > 0:
            line(level_lines[driver["region"]], points, level_width(driver["level"]), dashed)

# MARKERS
level_counts = {}
for node in nodes.values():
    hollow = node["clock"] == "apb_clk"
    region = node["region"] or "control"
    if node["kind"] in ("tree", "subtree"):
        level_counts[node["level"]] = level_counts.get(node["level"], 0) + 1
        if node["level"] == 0:
            dot(leaf_marks[region], node["point"], 3.5, hollow)
    if node["kind"] == "top":
        square(top_marks[region], node["point"], 5, hollow)
    if node["kind"] == "gate":
        diamond(gate_marks, node["point"], 10)
    if node["kind"] == "delay":
        square(gate_marks, node["point"], 4.5)
    if node["kind"] == "trunk" and not node["name"].endswith("_centre"):
        square(trunk_marks[node["clock"]], node["point"], 5.5, hollow)

# LABELS
# A label takes the first of its candidate places that overlaps the least. Another label weighs
# most, then a marker, then the trunk and the gate lines. It has a white halo, so that it reads
# over the tree lines.
labels = []
markers = []


def marker_box(point, diameter):
    half = round(diameter * pixel / 2)
    markers.append(kdb.Box(point.x - half, point.y - half, point.x + half, point.y + half))


def overlap(box, point):
    cost = 1000 if not (die.contains(box.p1) and die.contains(box.p2)) or box.overlaps(notch) else 0
    cost += 100 * sum(1 for other in labels if box.enlarged(gap, gap).overlaps(other))
    cost += 10 * sum(1 for other in markers if box.overlaps(other) and not other.contains(point))
    return cost + kept_clear.interacting(kdb.Region(box)).count()


def put_label(string, size, point, spots, index):
    box = min(spots, key=lambda spot: overlap(spot, point))
    labels.append(box)
    shape(halo, box.enlarged(round(1.5 * pixel), round(1.5 * pixel)))
    text(string, size, box.left, box.center().y, index, align="left")


def place_label(string, size, point, clearance, index):
    width = plan.glyphs(string, size).bbox().width()
    height = round(0.7 * size * pixel)
    offset = round(clearance * pixel)
    spots = [
        kdb.Box(point.x + offset, point.y - height // 2, point.x + offset + width, point.y + height // 2),
        kdb.Box(point.x - offset - width, point.y - height // 2, point.x - offset, point.y + height // 2),
        kdb.Box(point.x - width // 2, point.y + offset, point.x + width // 2, point.y + offset + height),
        kdb.Box(point.x - width // 2, point.y - offset - height, point.x + width // 2, point.y - offset),
    ]
    put_label(string, size, point, spots + [spot.moved(0, step * height) for step in (1, -1, 2, -2, 4, -4) for spot in spots], index)


for clock, port in sorted(ports.items()):
    dot(trunk_marks[clock], port, 8)
    marker_box(port, 8)
centres = {node["clock"]: node for node in nodes.values() if node["name"].endswith("_centre") and node["kind"] == "trunk"}
for clock, node in sorted(centres.items()):
    square(trunk_marks[clock], node["point"], 11, clock == "apb_clk")
    marker_box(node["point"], 11)
for (clock, region), node in sorted(tops.items()):
    dot(tap_fill, node["point"], 17)
    dot(top_marks[region], node["point"], 17, True, 2.2)
    marker_box(node["point"], 17)
for node in nodes.values():
    if node["kind"] == "gate":
        marker_box(node["point"], 10)

# Pin labels hang below the edge, the westmost pin's to its west and the others' to their east.
for number, (clock, port) in enumerate(sorted(ports.items(), key=lambda item: item[1].x)):
    width = plan.glyphs(clock, 13).bbox().width()
    height = round(0.7 * 13 * pixel)
    left = port.x - round(6 * pixel) - width if number == 0 and len(ports) > 1 else port.x + round(6 * pixel)
    spots = [kdb.Box(left, port.y - step * height - height, left + width, port.y - step * height) for step in (1.2, 2.4)]
    put_label(clock, 13, port, spots, clock_labels[clock])
for clock, node in sorted(centres.items()):
    place_label(f"{clock} centre", 12, node["point"], 11, clock_labels[clock])
for (clock, region), node in sorted(tops.items()):
    name = region if clock == "clk" else f"{region} ({clock})"
    place_label(name, 12, node["point"], 11, label_layers[region])

# LEGEND
legend_size = 13
swatch = round(22 * pixel)
legend_x = die.right + round(45 * pixel)
name_x = legend_x + swatch + round(8 * pixel)
row_height = round(17 * pixel)
gates = [node for node in nodes.values() if node["kind"] == "gate"]


def count_of(**wanted):
    return sum(1 for node in nodes.values() if all(node[key] == value for key, value in wanted.items()))


def line_swatch(index, width, dashed=False):
    return lambda y: line(index, [kdb.Point(legend_x, y), kdb.Point(legend_x + swatch, y)], width, dashed)


def mark_swatch(draw, index, *arguments):
    return lambda y: draw(index, kdb.Point(legend_x + swatch // 2, y), *arguments)


def tap_swatch(y):
    dot(top_marks["control"], kdb.Point(legend_x + swatch // 2, y), 15, True, 2.2)


def region_swatch(region):
    def draw(y):
        part = swatch // 3
        shape(tint_layers[region], kdb.Box(legend_x, y - part, legend_x + part, y + part))
        line(top_lines[region], [kdb.Point(legend_x + part, y), kdb.Point(legend_x + swatch, y)], TOP_WIDTH)
    return draw


rows = ["trunk repeaters",
        ("clk", count_of(kind="trunk", clock="clk"), line_swatch(trunk_lines["clk"], TRUNK_WIDTH)),
        ("apb_clk", count_of(kind="trunk", clock="apb_clk"), line_swatch(trunk_lines["apb_clk"], TRUNK_WIDTH, True)),
        "region tops",
        ("taps", len(tops), tap_swatch),
        ("pads, balance", count_of(kind="top"), mark_swatch(square, top_marks["control"], 5)),
        "tree cells by region"]
for region, _, _ in REGIONS:
    rows.append((region, count_of(region=region, kind="tree") + count_of(region=region, kind="subtree"), region_swatch(region)))
rows.append("tree cells by level")
for level in sorted(level_counts, reverse=True):
    if level > 0:
        rows.append((f"level {level}", level_counts[level], line_swatch(level_lines["lanes"], level_width(level))))
rows.append(("level 0, dots", level_counts.get(0, 0), mark_swatch(dot, leaf_marks["lanes"], 3.5)))
rows += ["clock gates",
         ("gates", len(gates), mark_swatch(diamond, gate_marks, 10)),
         ("delay buffers", count_of(kind="delay"), mark_swatch(square, gate_marks, 4.5)),
         ("gated clock", None, line_swatch(gated_lines, 1.2)),
         "stages, port to register"]
for clock in CLOCKS:
    if clock in depths:
        low, high = min(depths[clock]), max(depths[clock])
        span = f"{low} to {high}" if high > low else f"{low}"
        rows.append((clock, span, lambda y: None))

longest = max(plan.glyphs(row[0], legend_size).bbox().width() for row in rows if isinstance(row, tuple))
count_x = name_x + longest + round(45 * pixel)
legend_y = die.top - swatch // 2
for row in rows:
    if isinstance(row, str):
        if legend_y < die.top - swatch:
            legend_y -= round(5 * pixel)
        text(row, 11, legend_x, legend_y, quiet_layer, align="left")
        legend_y -= round(15 * pixel)
        continue
    name, count, draw = row
    draw(legend_y)
    text(name, legend_size, name_x, legend_y, title_layer, align="left")
    if count is not None:
        text(count if isinstance(count, str) else f"{count:,}", legend_size, count_x, legend_y, quiet_layer, align="right")
    legend_y -= row_height

# TITLE
plan.draw_title(f"Cumbres-TISC on {kit}, clock tree at {stage}",
                f"{len(nodes) - len(gates):,} clock cells and {len(gates)} clock gates", title_layer, quiet_layer)

image_width, image_height = plan.save(png_file)

# FINDINGS
# The distances go to the log, longest gate line first, for a reader checking the picture.
def microns(first, second):
    return first.distance(second) / micron


for (clock, region), node in sorted(tops.items()):
    sinks = [point for other in nodes.values() if other.get("tap") is node for point in other.get("sinks", [])]
    if sinks:
        middle = kdb.Point(sum(point.x for point in sinks) // len(sinks), sum(point.y for point in sinks) // len(sinks))
        print(f"clock_picture: tap {clock} {region} at level {node['level']}, {microns(node['point'], middle):.1f} um "
              f"from the middle of its {len(sinks)} registers")
findings = []
for gate in gates:
    sinks = [point for other in nodes.values() if other.get("gate") is gate for point in other.get("sinks", [])]
    source = gate.get("parent")
    while source is not None and source["kind"] == "delay":
        source = source.get("parent")
    if sinks and source is not None:
        middle = kdb.Point(sum(point.x for point in sinks) // len(sinks), sum(point.y for point in sinks) // len(sinks))
        findings.append((microns(gate["point"], source["point"]),
                         f"gate {gate['name']} on {source['name']}, {microns(gate['point'], source['point']):.1f} um "
                         f"from its source, {microns(gate['point'], middle):.1f} um from the middle of its {len(sinks)} registers"))
for _, finding in sorted(findings, reverse=True):
    print(f"clock_picture: {finding}")
for crossing in notch_crossings:
    print(f"clock_picture: trunk over the notch, {crossing}")
if unreached:
    print(f"clock_picture: {len(unreached)} clock cells not reached from a clock port, first {unreached[0]}")
print(f"clock_picture: {png_file} drawn, {image_width} x {image_height} pixels, {len(nodes) - len(gates)} clock cells, "
      f"{len(gates)} gates, {cell_count} cells")
