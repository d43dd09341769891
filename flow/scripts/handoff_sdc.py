import argparse
import re
import sys

# The project's SDC serves both the flow and sign-off: it branches on the session and asks
# sign-off's helper for the register at the mean clock arrival. The hand-off copy keeps the
# sign-off branch, names the registers that the routed block gave, and sources nothing.
parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("references", help="lines 'reference CLOCK PIN' from handoff_views.tcl")
parser.add_argument("output")
parser.add_argument("--units", required=True, help="time and capacitance unit, as 'ps fF'")
arguments = parser.parse_args(sys.argv[1:])


def fail(message):
    sys.exit(f"handoff_sdc: FAIL {arguments.sdc}: {message}")


with open(arguments.sdc) as source:
    text = source.read()
references = {}
with open(arguments.references) as lines:
    for line in lines:
        match = re.fullmatch(r"reference (\S+) (\S+)\n?", line)
        if match is None:
            fail(f"line not understood in {arguments.references}: {line.strip()}")
        references[match.group(1)] = match.group(2)

# PROPAGATED CLOCKS
text, count = re.subn(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}\n",
                      r"\1\n", text)
if count != 1:
    fail("no block that propagates the clocks once the tree is built")


# SIGN-OFF BRANCH
# The comment above the branch explains the flow's side, so it goes with the other branch.
def signoff_branch(match):
    return "\n".join(line[4:] if line.startswith("    ") else line for line in match.group(1).split("\n")) + "\n"


text, count = re.subn(r"(?:#[^\n]*\n)*if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n(.*?)\n\} else \{\n.*?\n\}\n",
                      signoff_branch, text, flags=re.S)
if count > 1:
    fail("more than one branch on SIGNOFF_MODE")
text, count = re.subn(r"if \{!\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n.*?\n\}\n(?!\s*else)", "", text, flags=re.S)

# CLOCK ARRIVALS
text, count = re.subn(r"source /opt/signoff/sdc\.tcl\n",
                      "# Each budget counts from the clock's arrival at one register, the one nearest the mean\n"
                      "# arrival of that clock's registers at every corner of the routed block.\n", text)
if count != 1:
    fail("does not source sign-off's helper once")


def reference(match):
    clock = match.group(1)
    if clock not in references:
        fail(f"no reference register for {clock}")
    pin = references[clock].replace("[", "\\[").replace("]", "\\]")
    return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"


text = re.sub(r"\[at_mean_arrival (\S+)\]", reference, text)

# UNITS
time_unit, capacitance_unit = arguments.units.split()
# Not as set_units: read through with_output_to_variable, that line left every path unconstrained.
text = f"# Times in {time_unit}, capacitances in {capacitance_unit}\n\n" + text

for word in ("source ", "::env", "info exists", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "/opt/"):
    if word in text:
        fail(f"'{word.strip()}' is left in the hand-off copy")
with open(arguments.output, "w") as output:
    output.write(text)
print(f"handoff_sdc: {arguments.output} from {arguments.sdc}")
