import argparse
import re
import sys

import odb

# write_abstract_lef draws neither the notch nor the feed points. This takes its abstract and
# redraws the obstructions as the notched outline, with that outline on OVERLAP, and cuts each
# supply pin down to the strap ends on the outer edges, where the chip's mesh joins ours.
# On a kit with antenna rules, each signal pin also gets the antenna areas of its net inside the block.
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("raw_lef")
parser.add_argument("output")
parser.add_argument("--supplement", help="technology LEF supplement to write when the kit lacks OVERLAP")
arguments = parser.parse_args(sys.argv[1:])


def fail(message):
    sys.exit(f"handoff_abstract: FAIL {message}")


db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{arguments.database} holds no design")
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / micron:.4f}".rstrip("0").rstrip(".")


# NOTCH
notch = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if not blockage.isSoft() and box.xMin() == die.xMin() and box.yMin() == die.yMin():
        notch = box
if notch is None:
    fail("no hard placement blockage at the die origin, so the notch is unknown")
print(f"handoff_abstract: die {um(die.xMax())} x {um(die.yMax())}, notch to ({um(notch.xMax())}, {um(notch.yMax())})")

outline = [(notch.xMax(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()),
           (die.xMin(), die.yMax()), (die.xMin(), notch.yMax()), (notch.xMax(), notch.yMax())]
outline_rects = [(notch.xMax(), die.yMin(), die.xMax(), notch.yMax()),
                 (die.xMin(), notch.yMax(), die.xMax(), die.yMax())]


# FEED POINTS
# The same points as scripts/power_sources.py gives signoff: each strap's end on an outer edge,
# none on the notch walls. Each pin is a square of the strap's width.
def edge_squares(box):
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    squares = []
    if height >= width:
        if box.yMin() == die.yMin() and box.xMin() >= notch.xMax():
            squares.append((box.xMin(), box.yMin(), box.xMax(), box.yMin() + width))
        if box.yMax() == die.yMax():
            squares.append((box.xMin(), box.yMax() - width, box.xMax(), box.yMax()))
    if width >= height:
        if box.xMin() == die.xMin() and box.yMin() >= notch.yMax():
            squares.append((box.xMin(), box.yMin(), box.xMin() + height, box.yMax()))
        if box.xMax() == die.xMax():
            squares.append((box.xMax() - height, box.yMin(), box.xMax(), box.yMax()))
    return squares


supply_ports = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        fail(f"there is no net {name}")
    squares = {}
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                for square in edge_squares(box):
                    squares[square] = box.getTechLayer().getName()
    if not squares:
        fail(f"{name} has no strap end on an outer edge")
    lines = []
    for layer in sorted(set(squares.values())):
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        RECT  {' '.join(um(v) for v in square)} ;"
                  for square in sorted(s for s, l in squares.items() if l == layer)]
    supply_ports[name] = lines
    print(f"handoff_abstract: {name} {len(squares)} feed points on {', '.join(sorted(set(squares.values())))}")

# REWRITE
with open(arguments.raw_lef) as raw:
    text = raw.read()

for name, lines in supply_ports.items():
    pattern = re.compile(rf"(  PIN {name}\n(?:.*\n)*?    PORT\n)(?:.*\n)*?(    END\n  END {name}\n)")
    text, count = pattern.subn(lambda match: match.group(1) + "\n".join(lines) + "\n" + match.group(2), text)
    if count != 1:
        fail(f"{arguments.raw_lef} has {count} pins {name}")

obstruction = re.search(r"  OBS\n((?:.*\n)*?)  END\n", text)
if obstruction is None:
    fail(f"{arguments.raw_lef} has no OBS section")
occupied = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
routing = [name for name in occupied if tech.findLayer(name) is not None
           and tech.findLayer(name).getType() == "ROUTING"]
if not routing:
    fail(f"{arguments.raw_lef} obstructs no routing layer")
lines = ["  OBS", "    LAYER OVERLAP ;",
         "     POLYGON  " + "  ".join(f"{um(x)} {um(y)}" for x, y in outline) + " ;"]
for name in routing:
    lines.append(f"    LAYER {name} ;")
    lines += [f"     RECT  {' '.join(um(v) for v in rect)} ;" for rect in outline_rects]
text = text[:obstruction.start()] + "\n".join(lines) + "\n  END\n" + text[obstruction.end():]
text = text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n", 1)
print(f"handoff_abstract: obstructions on OVERLAP and {', '.join(routing)}")

# SIGNAL PINS
signal_terms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
pin_pattern = re.compile(r"^  PIN (\S+)\n(?:.*\n)*?  END \1\n", re.M)
use_pattern = re.compile(r"^    USE (\S+) ;\n", re.M)
pin_sections = {match.group(1): match.group(0) for match in pin_pattern.finditer(text)}
listed = {name for name, section in pin_sections.items()
          if (use := use_pattern.search(section)) and use.group(1) not in ("POWER", "GROUND")}
if listed != set(signal_terms):
    differing = sorted(set(signal_terms) ^ listed)
    fail(f"{len(differing)} signal pins differ between {arguments.raw_lef} and the database, as {', '.join(differing[:3])}")


def pin_rects(name):
    rects, layer = [], None
    for line in pin_sections[name].splitlines()[1:-1]:
        words = line.split()
        if words[0] == "LAYER" and words[2:] == [";"]:
            layer = tech.findLayer(words[1])
        elif words[0] == "RECT" and words[5:] == [";"] and layer is not None:
            rects.append((layer, tuple(round(float(value) * micron) for value in words[1:5])))
        elif words[0] not in ("DIRECTION", "USE", "PORT", "END"):
            fail(f"pin {name} has a line that is not read: {line.strip()}")
    if not rects:
        fail(f"pin {name} has no rectangle")
    return rects


def on_track(layer, low, high, vertical):
    grid = block.findTrackGrid(layer)
    if grid is None or (low + high) % 2:
        return False
    center = (low + high) // 2
    if vertical:
        patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
    else:
        patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
    return any((center - origin) % step == 0 and 0 <= (center - origin) // step < count
               for origin, count, step in patterns)


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        covered, top = 0, None
        for low, high in sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right):
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# TRACKS AND MINIMUM AREA
# A pin longer than it is wide must be centred on a vertical track, a wider one on a horizontal
# track. A square pin may use either.
off_track, too_small, minimum_areas = [], [], {}
for name in sorted(signal_terms):
    by_layer = {}
    for layer, rect in pin_rects(name):
        by_layer.setdefault(layer, []).append(rect)
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        vertical = on_track(layer, rect[0], rect[2], True)
        horizontal = on_track(layer, rect[1], rect[3], False)
        if not (vertical if height > width else horizontal if width > height else vertical or horizontal):
            off_track.append(f"FAIL pin track: {name} on {layer.getName()} at {' '.join(um(v) for v in rect)} is on no track of its layer")
    for layer, rects in by_layer.items():
        minimum = layer.getArea()
        minimum_areas[layer.getName()] = minimum
        area = union_area(rects) / micron ** 2
        if area < minimum - 1e-9:
            too_small.append(f"FAIL pin area: {name} on {layer.getName()} has {area:.6g} um2, below the layer's minimum of {minimum:g} um2")
print(f"handoff_abstract: {len(signal_terms)} signal pins, {len(signal_terms) - len({line.split()[3] for line in off_track})} on a track, "
      f"{len(signal_terms) - len({line.split()[3] for line in too_small})} at or above the minimum area "
      f"({', '.join(f'{layer} {area:g} um2' for layer, area in sorted(minimum_areas.items()))})")
if off_track or too_small:
    print("\n".join(off_track + too_small))
    sys.exit(1)


# ANTENNA DATA
# The kit's cell pins give OXIDE1 areas, and its rules weigh metal and cut area. A technology with
# OXIDE2 or side area rules would need figures that this does not write, so it is refused.
ruled = [layer for layer in tech.getLayers() if layer.hasDefaultAntennaRule()]
if any(layer.hasOxide2AntennaRule() for layer in tech.getLayers()):
    fail("the technology has OXIDE2 antenna rules, and the abstract gives OXIDE1 areas only")
if any(layer.getDefaultAntennaRule().getPSR() or layer.getDefaultAntennaRule().getCSR() for layer in ruled):
    fail("the technology has side area antenna rules, and the abstract gives no side areas")


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def gate_area(mterm):
    return largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0


def add(shapes, layer, rect):
    shapes.setdefault(layer, []).append(rect)


# The pin's own shape is counted with the wires, because the chip's router takes it as ours. The
# path iterator skips the router's min-area patches (RECT), so those are read from the wire's own
# data as four offsets from the last point, once odb's codes for RECT (14) and operand (11) match.
def net_shapes(net):
    shapes = {}
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                add(shapes, box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        return shapes

    paths, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                for box in (shape.getTechVia() or shape.getVia()).getBoxes():
                    add(shapes, box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                add(shapes, shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            if point is None or [wire.getOpcode(index + k) & 0x1F for k in range(4)] != [14, 11, 11, 11]:
                fail(f"net {net.getName()} has a patch that cannot be read")
            left, bottom, right, top = (wire.getData(index + k) for k in range(4))
            add(shapes, decoder.getLayer(), (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
    return shapes


def value(area):
    return f"{area:.6f}".rstrip("0").rstrip(".")


figures = {"gate": [], "diffusion": [], "metal": [], "cut": []}
diode_inputs = []


def pin_antenna(name, bterm):
    net = bterm.getNet()
    gate = diffusion = 0.0
    diode = False
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster()
        if mterm.getIoType() == "INPUT" and master.getType() != "CORE_ANTENNACELL" and gate_area(mterm) <= 0:
            fail(f"{master.getName()}/{mterm.getName()} on {name} has no ANTENNAGATEAREA in the cell LEF")
        if mterm.getIoType() == "OUTPUT" and largest(mterm.getDiffArea()) <= 0:
            fail(f"{master.getName()}/{mterm.getName()} on {name} has no ANTENNADIFFAREA in the cell LEF")
        gate += gate_area(mterm)
        diffusion += largest(mterm.getDiffArea())
        diode |= master.getType() == "CORE_ANTENNACELL"
    if bterm.getIoType() == "OUTPUT" and diffusion <= 0:
        fail(f"output {name} has no driver with a diffusion area")
    if diode and bterm.getIoType() == "INPUT":
        diode_inputs.append(name)

    metal, cut = [], []
    for layer, rects in sorted(net_shapes(net).items(), key=lambda entry: entry[0].getNumber()):
        area = union_area(rects) / micron ** 2
        if layer.getType() == "ROUTING":
            metal.append(f"    ANTENNAPARTIALMETALAREA {value(area)} LAYER {layer.getName()} ;")
            figures["metal"].append(area)
        elif layer.getType() == "CUT":
            cut.append(f"    ANTENNAPARTIALCUTAREA {value(area)} LAYER {layer.getName()} ;")
            figures["cut"].append(area)
    lines = metal + cut
    # Gate and diffusion areas are given without LAYER, so they hold for every layer of the chip's wiring.
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {value(diffusion)} ;")
        figures["diffusion"].append(diffusion)
    if gate > 0:
        lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {value(gate)} ;"]
        figures["gate"].append(gate)
    return "".join(line + "\n" for line in lines)


if ruled:
    antenna = {name: pin_antenna(name, bterm) for name, bterm in sorted(signal_terms.items())}
    text = pin_pattern.sub(lambda pin: use_pattern.sub(
        lambda use: use.group(0) + antenna.get(pin.group(1), ""), pin.group(0), 1), text)
    print(f"handoff_abstract: antenna rules on {', '.join(layer.getName() for layer in ruled)}, pin areas for OXIDE1")
    for kind, areas in figures.items():
        counted = "pins" if kind in ("gate", "diffusion") else "pin layers"
        print(f"handoff_abstract: {kind} area on {len(areas)} {counted}"
              + (f", {value(min(areas))} to {value(max(areas))} um2" if areas else ""))
    print(f"handoff_abstract: {len(diode_inputs)} inputs with an antenna diode")
else:
    print("handoff_abstract: the technology has no antenna rules, so the abstract carries no antenna data")

generated = "# Generated by flow/scripts/handoff_abstract.py in make handoff\n"
with open(arguments.output, "w") as output:
    output.write(generated + text)

# OVERLAP SUPPLEMENT
if arguments.supplement:
    if tech.findLayer("OVERLAP") is not None:
        fail("the technology already has OVERLAP, so it needs no supplement")
    with open(arguments.supplement, "w") as output:
        output.write(generated + 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n'
                     "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nEND LIBRARY\n")
elif tech.findLayer("OVERLAP") is None:
    fail("the technology has no OVERLAP layer, so the abstract needs a supplement")
