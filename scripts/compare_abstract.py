import re
import sys

# Holds a new abstract to an earlier one: the macro's size, its OVERLAP outline (the notch) and
# the shapes of every pin must be equal, so that the chip's floorplan takes the new block as it is.


def fail(text):
    print(f"compare_abstract: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if size is None:
        fail(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match[1]
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                shapes.append((layer, *(round(float(value), 4) for value in match.groups())))
        pins[name] = sorted(shapes)
    if not pins:
        fail(f"{path} has no PIN")
    overlap = []
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction[1].splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match[1]
            match = re.match(r"\s*(RECT|POLYGON)\s+(.*?)\s*;", line)
            if match and layer == "OVERLAP":
                overlap.append((match[1], tuple(round(float(value), 4) for value in match[2].split())))
    if not overlap:
        fail(f"{path} draws no outline on OVERLAP")
    return (size[1], size[2]), pins, sorted(overlap)


if len(sys.argv) != 3:
    fail("arguments are EARLIER_LEF NEW_LEF")
earlier_size, earlier_pins, earlier_overlap = read(sys.argv[1])
new_size, new_pins, new_overlap = read(sys.argv[2])

faults = []
if new_size != earlier_size:
    faults.append(f"SIZE {new_size[0]} BY {new_size[1]}, earlier {earlier_size[0]} BY {earlier_size[1]}")
if new_overlap != earlier_overlap:
    faults.append(f"OVERLAP outline {new_overlap}, earlier {earlier_overlap}")
for name in sorted(set(earlier_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append(f"pin {name} is missing")
    elif name not in earlier_pins:
        faults.append(f"pin {name} is new")
    elif new_pins[name] != earlier_pins[name]:
        faults.append(f"pin {name} has shapes {new_pins[name]}, earlier {earlier_pins[name]}")
for fault in faults[:20]:
    print(f"compare_abstract: FAIL {fault}")
if faults:
    print(f"compare_abstract: FAIL {len(faults)} differences")
    sys.exit(1)
print(f"compare_abstract: PASS size {new_size[0]} x {new_size[1]} um, OVERLAP outline of {len(new_overlap)} shapes, "
      f"{len(new_pins)} pins with {sum(len(shapes) for shapes in new_pins.values())} shapes, all equal")
