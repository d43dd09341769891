import re
import sys

# Writes a copy of the abstract as write_abstract_lef gives it: no OVERLAP outline, and every
# obstruction over the whole die, notch included. The hand-off test must refuse it.
source, damaged = sys.argv[1:3]
with open(source) as lef:
    text = lef.read()

size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
obstruction = re.search(r"  OBS\n((?:.*\n)*?)  END\n", text)
if size is None or obstruction is None:
    sys.exit(f"{source} has no SIZE or no OBS section")
layers = [name for name in re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M) if name != "OVERLAP"]
lines = ["  OBS"]
for name in layers:
    lines += [f"    LAYER {name} ;", f"     RECT  0 0 {size.group(1)} {size.group(2)} ;"]
text = text[:obstruction.start()] + "\n".join(lines) + "\n  END\n" + text[obstruction.end():]

with open(damaged, "w") as lef:
    lef.write(text)
