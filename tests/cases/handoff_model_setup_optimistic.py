import re
import sys

# Takes 10 ps from every setup value of lane_busy[0] in a copy of a late timing model. The
# hand-off test must find the pin optimistic, and nothing else.
source, damaged = sys.argv[1:3]
with open(source) as lib:
    text = lib.read()

unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if unit is None:
    sys.exit(f"{source} states no time unit of ps or ns")
step = 10.0 if unit.group(1) == "ps" else 0.010

pin = re.search(r'pin\("lane_busy\[0\]"\) \{\n', text)
if pin is None:
    sys.exit(f"{source} has no pin lane_busy[0]")
end = text.find('    pin("', pin.end())
arc = re.compile(r"        timing_type : setup_rising;\n((?:        .*\n)*?)      \}\n")
match = arc.search(text, pin.end(), end)
if match is None:
    sys.exit(f"{source} has no setup arc of lane_busy[0]")


def lower(values):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - step:.5f}", values.group(0))


body = re.sub(r"values\((?:.|\n)*?\);", lower, match.group(1))
text = text[:match.start(1)] + body + text[match.end(1):]

with open(damaged, "w") as lib:
    lib.write(text)
