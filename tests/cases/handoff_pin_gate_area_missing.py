import re
import sys

# Drops the gate area of lane_data[0] from a copy of the IHP abstract, leaving its ANTENNAMODEL
# and partial areas. The antenna test must refuse the copy on that pin alone.
source, damaged = sys.argv[1:3]
with open(source) as lef:
    text = lef.read()

pin = re.search(r"^  PIN lane_data\[0\]\n(?:.*\n)*?  END lane_data\[0\]\n", text, re.M)
if pin is None:
    sys.exit(f"{source} has no pin lane_data[0]")
gate = re.search(r"^ *ANTENNAGATEAREA .*\n", pin.group(0), re.M)
if gate is None:
    sys.exit(f"{source} gives no ANTENNAGATEAREA on lane_data[0]")
start, end = pin.start() + gate.start(), pin.start() + gate.end()
text = text[:start] + text[end:]

with open(damaged, "w") as lef:
    lef.write(text)
