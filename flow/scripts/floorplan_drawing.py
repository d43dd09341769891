import os
import re

import klayout.db as kdb
import klayout.lay as lay
import odb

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

SKIPPED_TYPES = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|ENDCAP)")
SKIPPED_MASTERS = re.compile(r"fill|decap|tap", re.IGNORECASE)

# Sizes are in pixels of the picture as shown, about 800 wide, and the PNG is drawn at twice that.
DIE_PIXELS = 460
SCALE = 2


def plain(name):
    return name.replace("\\", "")


def box_of(box):
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


class Floorplan:
    def __init__(self, database, fail):
        if not os.path.isfile(database):
            fail(f"there is no file {database}")

        # DATABASE
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        if db.getChip() is None or db.getChip().getBlock() is None:
            fail(f"{database} holds no design")
        self.db = db
        self.block = db.getChip().getBlock()
        self.micron = self.block.getDbUnitsPerMicron()
        self.die = box_of(self.block.getDieArea())

        notch = None
        for blockage in self.block.getBlockages():
            box = box_of(blockage.getBBox())
            if box.left <= self.die.left and box.bottom <= self.die.bottom and box.area() > 0 and (notch is None or box.area() > notch.area()):
                notch = box
        if notch is None:
            fail("no placement blockage covers the southwest corner, so there is no notch to draw")
        self.notch = notch

        # LAYOUT
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / self.micron
        self.top = self.layout.create_cell(self.block.getName())
        self.pixel = self.die.width() / DIE_PIXELS
        self.layers = []
        self.generator = kdb.TextGenerator.default_generator()

    def cells(self):
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if inst.isPlaced() and not SKIPPED_TYPES.match(master.getType()) and not SKIPPED_MASTERS.search(master.getName()):
                yield inst

    def layer(self, colour):
        self.layers.append(colour)
        return self.layout.layer(len(self.layers), 0)

    def shape(self, index, item):
        self.top.shapes(index).insert(item)

    # TEXT
    def glyphs(self, string, size):
        # The font cell is 0.8 um high at a magnification of one.
        return self.generator.text(string, self.layout.dbu, size * self.pixel / self.micron / 0.8)

    def text(self, string, size, x, y, index, align="center", vertical=False):
        glyphs = self.glyphs(string, size)
        width = glyphs.bbox().width()
        height = round(0.7 * size * self.pixel)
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
        self.shape(index, glyphs.transformed(move))
        return box.transformed(move)

    def ring(self, box, width, index):
        outline = kdb.Region(box) - kdb.Region(box.enlarged(-round(width), -round(width)))
        self.shape(index, outline)

    def draw_boundary(self):
        die, notch, pixel = self.die, self.notch, self.pixel

        # NOTCH
        self.notch_hatch = self.layer(0xb0b0b0)
        self.notch_outline = self.layer(NOTCH_COLOUR)
        notch_text = self.layer(NOTCH_COLOUR)
        self.ring(notch, 1.5 * pixel, self.notch_outline)

        # DIE OUTLINE
        outline = self.layer(OUTLINE_COLOUR)
        self.ring(die, 1.5 * pixel, outline)

        # PINS
        # Each port is a tick pointing out of the core, on the die edges or on the notch walls.
        tolerance = round(0.1 * self.micron)
        tick = round(7 * pixel)
        tick_width = round(1 * pixel)
        sides = {"north": [], "south": [], "west": [], "east": [], "notch north": [], "notch east": []}
        pin_layers = {name: self.layer(colour) for name, _, colour in PIN_GROUPS}
        pin_text = {name: self.layer(colour) for name, _, colour in PIN_GROUPS}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            group = next((group for group, pattern, _ in PIN_GROUPS if re.match(pattern, name)), None)
            if group is None:
                group = re.sub(r"\[\d+\]$", "", name)
            if group not in pin_layers:
                pin_layers[group] = self.layer(TEXT_COLOUR)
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
                self.shape(pin_layers[group], mark)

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
            self.shape(index, box)

        def leader(points, index, vertical):
            path = kdb.Path([kdb.Point(b, a) if vertical else kdb.Point(a, b) for a, b in points], tick_width)
            self.shape(index, path.polygon())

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
                run["width"] = self.glyphs(run["group"], label_size).bbox().width() + 5 * gap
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
                    box = self.text(group, label_size, middle, centre, pin_text[group], vertical=True)
                else:
                    box = self.text(group, label_size, centre, middle, pin_text[group])
                if side.startswith("notch"):
                    notch_labels.append(box)

        # NOTCH HATCH
        # The hatch is cut away round the labels inside the notch, so that they stay legible.
        free = kdb.Box(notch.left, notch.bottom, notch.right - band, notch.top - band)
        notch_labels.append(self.text("notch", 22, free.center().x, free.center().y, notch_text))
        pitch = round(9 * pixel)
        stripes = kdb.Region()
        for offset in range(notch.left - notch.height(), notch.right + pitch, pitch):
            stripe = kdb.Path([kdb.Point(offset, notch.bottom), kdb.Point(offset + notch.height(), notch.top)], round(pixel))
            stripes.insert(stripe.polygon())
        clear = kdb.Region()
        for box in notch_labels:
            clear.insert(box.enlarged(gap, gap))
        self.shape(self.notch_hatch, (stripes & kdb.Region(notch)) - clear)
        self.stripes = stripes
        self.gap = gap

    def draw_title(self, heading, details, title_layer, quiet_layer):
        content = self.top.bbox()
        title_y = content.top + round(12 * self.pixel)
        die_size = f"{self.die.width() / self.micron:,.1f} x {self.die.height() / self.micron:,.1f} um"
        self.text(heading, 16, content.left, title_y + round(26 * self.pixel), title_layer, align="left")
        self.text(f"die {die_size}, {details}", 12, content.left, title_y + round(6 * self.pixel), quiet_layer, align="left")

    # PICTURE
    def save(self, png_file):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        # The view owns the layout from here on and deletes it when collected, so it is kept.
        self.view = view
        view.clear_layers()
        for number, colour in enumerate(self.layers, 1):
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

        frame = self.top.bbox().enlarged(round(12 * self.pixel), round(12 * self.pixel))
        width = round(SCALE * frame.width() / self.pixel)
        height = round(SCALE * frame.height() / self.pixel)
        os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
        view.save_image_with_options(png_file, width, height, 0, 2, 0, frame.to_dtype(self.layout.dbu), False)
        return width, height
