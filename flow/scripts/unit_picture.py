import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb


def fail(text):
    print(f"unit_picture: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("arguments are DATABASE PNG KIT")
database, png_file, kit = sys.argv[1:]
if not os.path.isfile(database):
    fail(f"there is no file {database}")

# UNITS
# The first pattern that matches a cell's name sets its colour. Lanes and correctors
# alternate between two shades, so that neighbouring bands can be told apart.
UNITS = [
    ("clock tree", r"^clock_", [0x202020]),
    ("lane bands 0 to 12", r"^g_lane\[(\d+)\]", [0x2c6cb0, 0x8dbbe8]),
    ("selector", r"^u_selector/", [0xf08c1c]),
    ("selection history", r"^u_history/", [0x8e5fc0]),
    ("shuffle", r"^u_shuffle/", [0x3aa83a]),
    ("correctors", r"^u_backend/corrector\[(\d+)\]", [0xd33a3a, 0xf0928a]),
    ("estimator", r"^u_backend/estimator/", [0x8a5a44]),
    ("backend, other", r"^u_backend/", [0xe88ac8]),
    ("APB, crossings", r"^u_control/", [0xc9b21a]),
    ("reset synchronizers", r"^u_\w+_sync/", [0x17b8cc]),
    ("other cells", r"", [0xcacaca]),
]
SKIPPED_TYPES = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|ENDCAP)")
SKIPPED_MASTERS = re.compile(r"fill|decap|tap", re.IGNORECASE)

PIN_GROUPS = [
    ("lane_data", r"^lane_data\[", 0x1d4f91),
    ("lane_busy", r"^lane_busy\[", 0x00806e),
    ("sel_phase", r"^sel_phase\[", 0xb85400),
    ("m_axis", r"^m_axis_", 0xa01c1c),
    ("APB", r"^apb_p", 0x6a6a00),
    ("clk, rst", r"^(clk|apb_clk|rst_n|apb_rst_n)$", 0x000000),
    ("scan", r"^(scan_|test_mode)", 0x6a2a9a),
]
OUTLINE_COLOUR = 0x303030
NOTCH_COLOUR = 0x707070
TEXT_COLOUR = 0x202020
QUIET_COLOUR = 0x707070

# Sizes are in pixels of the picture as shown, about 800 wide, and the PNG is drawn at twice that.
DIE_PIXELS = 460
SCALE = 2

# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{database} holds no design")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())

notch = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    box = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if box.left <= die.left and box.bottom <= die.bottom and box.area() > 0 and (notch is None or box.area() > notch.area()):
        notch = box
if notch is None:
    fail("no placement blockage covers the southwest corner, so there is no notch to draw")

layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
pixel = die.width() / DIE_PIXELS
layers = []


def layer(colour):
    layers.append(colour)
    return layout.layer(len(layers), 0)


# CELLS
unit_layers = [[layer(shade) for shade in colours] for _, _, colours in UNITS]
unit_counts = [0] * len(UNITS)
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or SKIPPED_TYPES.match(master.getType()) or SKIPPED_MASTERS.search(master.getName()):
        continue
    name = inst.getName().replace("\\", "")
    for unit, (_, pattern, colours) in enumerate(UNITS):
        match = re.match(pattern, name)
        if match:
            break
    shade = int(match[1]) % len(colours) if match.groups() else 0
    box = inst.getBBox()
    top.shapes(unit_layers[unit][shade]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    unit_counts[unit] += 1
if sum(unit_counts) == 0:
    fail(f"{database} has no placed standard cells")

# TEXT
generator = kdb.TextGenerator.default_generator()


def text(string, size, x, y, index, align="center", vertical=False):
    # The font cell is 0.8 um high at a magnification of one.
    glyphs = generator.text(string, layout.dbu, size * pixel / micron / 0.8)
    width = glyphs.bbox().width()
    height = round(0.7 * size * pixel)
    if vertical:
        glyphs.transform(kdb.Trans(kdb.Trans.R90))
        box = kdb.Box(-height, 0, 0, width)
    else:
        box = kdb.Box(0, 0, width, height)
    shift_x = {"left": x - box.left, "right": x - box.right}.get(align, x - box.center().x)
    if vertical:
        shift_y = {"left": y - box.bottom, "right": y - box.top}.get(align, y - box.center().y)
    else:
        shift_y = y - box.center().y
    move = kdb.Trans(round(shift_x), round(shift_y))
    top.shapes(index).insert(glyphs.transformed(move))
    return box.transformed(move)


def ring(box, width, index):
    outline = kdb.Region(box) - kdb.Region(box.enlarged(-round(width), -round(width)))
    top.shapes(index).insert(outline)


# NOTCH
notch_hatch = layer(0xb0b0b0)
notch_outline = layer(NOTCH_COLOUR)
notch_text = layer(NOTCH_COLOUR)
ring(notch, 1.5 * pixel, notch_outline)

# DIE OUTLINE
outline = layer(OUTLINE_COLOUR)
ring(die, 1.5 * pixel, outline)

# PINS
# Each port is a tick pointing out of the core, on the die edges or on the notch walls.
tolerance = round(0.1 * micron)
tick = round(7 * pixel)
tick_width = round(1 * pixel)
sides = {"north": [], "south": [], "west": [], "east": [], "notch north": [], "notch east": []}
pin_layers = {name: layer(colour) for name, _, colour in PIN_GROUPS}
pin_text = {name: layer(colour) for name, _, colour in PIN_GROUPS}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = next((group for group, pattern, _ in PIN_GROUPS if re.match(pattern, name)), None)
    if group is None:
        group = re.sub(r"\[\d+\]$", "", name)
    if group not in pin_layers:
        pin_layers[group] = layer(TEXT_COLOUR)
        pin_text[group] = pin_layers[group]
    for pin in bterm.getBPins():
        if pin.getPlacementStatus() == "NONE":
            continue
        box = pin.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if abs(box.yMin() - notch.top) <= tolerance and box.xMax() <= notch.right + tolerance:
            sides["notch north"].append((x, group))
            mark = kdb.Box(x - tick_width // 2, notch.top - tick, x + tick_width // 2, notch.top)
        elif abs(box.xMin() - notch.right) <= tolerance and box.yMax() <= notch.top + tolerance:
            sides["notch east"].append((y, group))
            mark = kdb.Box(notch.right - tick, y - tick_width // 2, notch.right, y + tick_width // 2)
        elif box.xMin() - die.left <= tolerance:
            sides["west"].append((y, group))
            mark = kdb.Box(die.left - tick, y - tick_width // 2, die.left, y + tick_width // 2)
        elif die.right - box.xMax() <= tolerance:
            sides["east"].append((y, group))
            mark = kdb.Box(die.right, y - tick_width // 2, die.right + tick, y + tick_width // 2)
        elif die.top - box.yMax() <= tolerance:
            sides["north"].append((x, group))
            mark = kdb.Box(x - tick_width // 2, die.top, x + tick_width // 2, die.top + tick)
        elif box.yMin() - die.bottom <= tolerance:
            sides["south"].append((x, group))
            mark = kdb.Box(x - tick_width // 2, die.bottom - tick, x + tick_width // 2, die.bottom)
        else:
            continue
        top.shapes(pin_layers[group]).insert(mark)

# PIN LABELS
# Consecutive pins of one group along a side form a run, and each run gets a bracket and
# a label. Labels that would overlap are spread apart as a cluster round their runs, and a
# label that ends up off its own run gets a bent leader back to it.
label_size = 13
gap = round(3 * pixel)
lift = round(8 * pixel)
band = tick + gap + lift + round(0.8 * label_size * pixel)
edges = {
    "north": (die.top, 1, False, None),
    "south": (die.bottom, -1, False, None),
    "west": (die.left, -1, True, None),
    "east": (die.right, 1, True, None),
    "notch north": (notch.top, -1, False, (notch.left, notch.right - band)),
    "notch east": (notch.right, -1, True, (notch.bottom, notch.top - band)),
}


def strip(along, across, index, vertical):
    along, across = sorted(along), sorted(across)
    box = kdb.Box(across[0], along[0], across[1], along[1]) if vertical else kdb.Box(along[0], across[0], along[1], across[1])
    top.shapes(index).insert(box)


def leader(points, index, vertical):
    path = kdb.Path([kdb.Point(b, a) if vertical else kdb.Point(a, b) for a, b in points], tick_width)
    top.shapes(index).insert(path.polygon())


notch_labels = []
for side, pins in sides.items():
    edge, outward, vertical, limits = edges[side]
    runs = []
    for position, group in sorted(pins):
        if runs and runs[-1]["group"] == group:
            runs[-1]["end"] = position
        else:
            runs.append({"group": group, "start": position, "end": position})
    for run in runs:
        run["width"] = generator.text(run["group"], layout.dbu, label_size * pixel / micron / 0.8).bbox().width() + 5 * gap
        run["wanted"] = (run["start"] + run["end"]) // 2

    clusters = []
    for run in runs:
        clusters.append({"runs": [run], "width": run["width"], "start": run["wanted"] - run["width"] // 2})
        while len(clusters) > 1 and clusters[-2]["start"] + clusters[-2]["width"] > clusters[-1]["start"]:
            last = clusters.pop()
            merged = clusters[-1]
            merged["runs"] += last["runs"]
            merged["width"] += last["width"]
            offsets, left_edge = [], 0
            for member in merged["runs"]:
                offsets.append(left_edge + member["width"] // 2)
                left_edge += member["width"]
            merged["start"] = sum(member["wanted"] - offset for member, offset in zip(merged["runs"], offsets)) // len(offsets)
    for cluster in clusters:
        if limits:
            cluster["start"] = max(limits[0], min(cluster["start"], limits[1] - cluster["width"]))
        left_edge = cluster["start"]
        for run in cluster["runs"]:
            run["centre"] = left_edge + run["width"] // 2
            left_edge += run["width"]

    bracket = edge + outward * (tick + gap)
    for run in runs:
        group, start, end, centre = run["group"], run["start"], run["end"], run["centre"]
        strip([start - tick_width, end + tick_width], [bracket, bracket + outward * tick_width], pin_layers[group], vertical)
        base = bracket + outward * lift
        if not start - gap <= centre <= end + gap:
            anchor = min(max(centre, start), end)
            leader([(anchor, bracket), (anchor, bracket + outward * lift // 3), (centre, base)], pin_layers[group], vertical)
        middle = base + outward * round(0.4 * label_size * pixel)
        if vertical:
            box = text(group, label_size, middle, centre, pin_text[group], vertical=True)
        else:
            box = text(group, label_size, centre, middle, pin_text[group])
        if side.startswith("notch"):
            notch_labels.append(box)

# NOTCH HATCH
# The hatch is cut away round the labels inside the notch, so that they stay legible.
free = kdb.Box(notch.left, notch.bottom, notch.right - band, notch.top - band)
notch_labels.append(text("notch", 22, free.center().x, free.center().y, notch_text))
pitch = round(9 * pixel)
stripes = kdb.Region()
for offset in range(notch.left - notch.height(), notch.right + pitch, pitch):
    stripe = kdb.Path([kdb.Point(offset, notch.bottom), kdb.Point(offset + notch.height(), notch.top)], round(pixel))
    stripes.insert(stripe.polygon())
clear = kdb.Region()
for box in notch_labels:
    clear.insert(box.enlarged(gap, gap))
top.shapes(notch_hatch).insert((stripes & kdb.Region(notch)) - clear)

# LEGEND
title_layer = layer(TEXT_COLOUR)
quiet_layer = layer(QUIET_COLOUR)
legend_size = 13
swatch = round(14 * pixel)
legend_x = die.right + round(45 * pixel)
name_x = legend_x + swatch + round(7 * pixel)
longest = max(generator.text(name, layout.dbu, legend_size * pixel / micron / 0.8).bbox().width() for name, _, _ in UNITS)
count_x = name_x + longest + round(75 * pixel)
legend_y = die.top - swatch // 2
for (name, _, colours), indices, count in zip(UNITS, unit_layers, unit_counts):
    share = swatch // len(indices)
    for part, index in enumerate(indices):
        top.shapes(index).insert(kdb.Box(legend_x + part * share, legend_y - swatch // 2,
                                         legend_x + (part + 1) * share, legend_y + swatch // 2))
    text(name, legend_size, name_x, legend_y, title_layer, align="left")
    text(f"{count:,}", legend_size, count_x, legend_y, quiet_layer, align="right")
    legend_y -= round(25 * pixel)
legend_box = kdb.Box(legend_x, legend_y - swatch // 2, legend_x + swatch, legend_y + swatch // 2)
legend_stripes = stripes.moved(legend_box.left - notch.left, legend_box.bottom - notch.bottom)
top.shapes(notch_hatch).insert(legend_stripes & kdb.Region(legend_box))
ring(legend_box, 1.5 * pixel, notch_outline)
text("notch", legend_size, name_x, legend_y, title_layer, align="left")

# TITLE
content = top.bbox()
title_y = content.top + round(12 * pixel)
die_size = f"{die.width() / micron:,.1f} x {die.height() / micron:,.1f} um"
text(f"Cumbres-TISC on {kit}, final layout by unit", 16, content.left, title_y + round(26 * pixel), title_layer, align="left")
text(f"die {die_size}, {sum(unit_counts):,} cells, fill and taps not drawn",
     12, content.left, title_y + round(6 * pixel), quiet_layer, align="left")

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, colour in enumerate(layers, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

frame = top.bbox().enlarged(round(12 * pixel), round(12 * pixel))
image_width = round(SCALE * frame.width() / pixel)
image_height = round(SCALE * frame.height() / pixel)
os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
view.save_image_with_options(png_file, image_width, image_height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
print(f"unit_picture: {png_file} drawn, {image_width} x {image_height} pixels, {sum(unit_counts)} cells, "
      f"notch {notch.to_dtype(layout.dbu)} um")
