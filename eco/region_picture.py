import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, region_file, png_file, layer_properties = sys.argv[1:]

# The region file holds the window and the new gate's box, in um.
with open(region_file) as file:
    window, gate = [[float(value) for value in line.split()] for line in file if line.strip()]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)

# New gate outline
layout = view.cellview(0).layout()
marker = layout.layer(db.LayerInfo(1000, 0, "eco_gate"))
outline = db.DBox(*gate).enlarged(0.02 * (window[2] - window[0]))
frame = db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                  db.DPoint(outline.right, outline.bottom), outline.p1], 0.005 * (window[2] - window[0]))
view.cellview(0).cell.shapes(marker).insert(frame)
properties = lay.LayerPropertiesNode()
properties.source = "1000/0"
properties.fill_color = 0xFF0000
properties.frame_color = 0xFF0000
properties.dither_pattern = 0
properties.name = "new gate"
view.insert_layer(view.end_layers(), properties)

COLOURS = [0x808080, 0x1f5fbf, 0xd03030, 0x209040, 0xe08000, 0x8040c0]

# Only the signal routing layers are drawn (on ASAP7 up to M4, below the grid), so that the new
# wires show over the cells.
routing = re.compile(r"^\s*\d+\s*/\s*0\s+(M[1-4]|V[0-3]) |^(Metal|Via)\d\.drawing|^new gate$")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    node.visible = bool(routing.search(node.name))
    metal = re.search(r"(M|Metal)(\d)\b", node.name)
    if node.visible and metal:
        node.fill_color = node.frame_color = COLOURS[int(metal.group(2)) % len(COLOURS)]
        node.dither_pattern = 5
    view.set_layer_properties(layer, node)
    layer.next()

view.max_hier()
view.zoom_box(db.DBox(*window))
view.save_image(png_file, 1000, 1000)
