import re
import sys

# Writes a late timing model under the name of the early one, as a hand-off that shipped the
# late library twice would. The hand-off test must find the outputs' hold optimistic.
source, damaged = sys.argv[1:3]
with open(source) as lib:
    text = lib.read()

text, count = re.subn(r"library \((\S+)_late\)", r"library (\1_early)", text, count=1)
if count != 1:
    sys.exit(f"{source} is no late library")

with open(damaged, "w") as lib:
    lib.write(text)
