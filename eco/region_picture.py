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

view.max_hier()
view.zoom_box(db.DBox(*window))
view.save_image(png_file, 1000, 1000)
