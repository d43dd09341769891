import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_drawing import QUIET_COLOUR, TEXT_COLOUR, Floorplan, box_of, plain


def fail(text):
    print(f"unit_picture: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("arguments are DATABASE PNG KIT")
database, png_file, kit = sys.argv[1:]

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

# DATABASE
plan = Floorplan(database, fail)
die, notch, pixel = plan.die, plan.notch, plan.pixel
layer, text = plan.layer, plan.text

# CELLS
unit_layers = [[layer(shade) for shade in colours] for _, _, colours in UNITS]
unit_counts = [0] * len(UNITS)
for inst in plan.cells():
    name = plain(inst.getName())
    for unit, (_, pattern, colours) in enumerate(UNITS):
        match = re.match(pattern, name)
        if match:
            break
    shade = int(match[1]) % len(colours) if match.groups() else 0
    plan.shape(unit_layers[unit][shade], box_of(inst.getBBox()))
    unit_counts[unit] += 1
if sum(unit_counts) == 0:
    fail(f"{database} has no placed standard cells")

plan.draw_boundary()

# LEGEND
title_layer = layer(TEXT_COLOUR)
quiet_layer = layer(QUIET_COLOUR)
legend_size = 13
swatch = round(14 * pixel)
legend_x = die.right + round(45 * pixel)
name_x = legend_x + swatch + round(7 * pixel)
longest = max(plan.glyphs(name, legend_size).bbox().width() for name, _, _ in UNITS)
count_x = name_x + longest + round(75 * pixel)
legend_y = die.top - swatch // 2
for (name, _, colours), indices, count in zip(UNITS, unit_layers, unit_counts):
    share = swatch // len(indices)
    for part, index in enumerate(indices):
        plan.shape(index, kdb.Box(legend_x + part * share, legend_y - swatch // 2,
                                  legend_x + (part + 1) * share, legend_y + swatch // 2))
    text(name, legend_size, name_x, legend_y, title_layer, align="left")
    text(f"{count:,}", legend_size, count_x, legend_y, quiet_layer, align="right")
    legend_y -= round(25 * pixel)
legend_box = kdb.Box(legend_x, legend_y - swatch // 2, legend_x + swatch, legend_y + swatch // 2)
legend_stripes = plan.stripes.moved(legend_box.left - notch.left, legend_box.bottom - notch.bottom)
plan.shape(plan.notch_hatch, legend_stripes & kdb.Region(legend_box))
plan.ring(legend_box, 1.5 * pixel, plan.notch_outline)
text("notch", legend_size, name_x, legend_y, title_layer, align="left")

# TITLE
plan.draw_title(f"Cumbres-TISC on {kit}, final layout by unit",
                f"{sum(unit_counts):,} cells, fill and taps not drawn", title_layer, quiet_layer)

image_width, image_height = plan.save(png_file)
print(f"unit_picture: {png_file} drawn, {image_width} x {image_height} pixels, {sum(unit_counts)} cells, "
      f"notch {notch.to_dtype(plan.layout.dbu)} um")
