import argparse
import re
import sys

import odb

# write_abstract_lef draws neither the notch nor the feed points. This takes its abstract and
# redraws the obstructions as the notched outline, with that outline on OVERLAP, and cuts each
# supply pin down to the strap ends on the outer edges, where the chip's mesh joins ours.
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

with open(arguments.output, "w") as output:
    output.write(text)

# OVERLAP SUPPLEMENT
if arguments.supplement:
    if tech.findLayer("OVERLAP") is not None:
        fail("the technology already has OVERLAP, so it needs no supplement")
    with open(arguments.supplement, "w") as output:
        output.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n'
                     "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nEND LIBRARY\n")
elif tech.findLayer("OVERLAP") is None:
    fail("the technology has no OVERLAP layer, so the abstract needs a supplement")
