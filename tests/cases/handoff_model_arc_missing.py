import re
import sys

# Drops the setup arc of lane_busy[0] from a copy of a timing model. The hand-off test must
# refuse the copy on that port alone.
source, damaged = sys.argv[1:3]
with open(source) as lib:
    text = lib.read()

pin = re.search(r'pin\("lane_busy\[0\]"\) \{\n', text)
if pin is None:
    sys.exit(f"{source} has no pin lane_busy[0]")
arc = re.compile(r"      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;\n(?:.*\n)*?      \}\n")
match = arc.search(text, pin.end())
if match is None or text.find('pin("', pin.end()) < match.start():
    sys.exit(f"{source} has no setup arc of lane_busy[0]")
text = text[:match.start()] + text[match.end():]

with open(damaged, "w") as lib:
    lib.write(text)
