import sys

import odb

# Swaps the clock leaf buffer with the most register clock pins for the kit's weakest buffer. The
# nets keep their names, so the signoff SPEF still annotates the copy, and check_clock_slew must
# refuse it on the slew behind that buffer.
WEAKEST = {"asap7sc7p5t": "HB1xp67_ASAP7_75t_R", "CoreSite": "sg13g2_buf_1"}

source, damaged = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

site = next((row.getSite().getName() for row in block.getRows() if row.getSite().getName() in WEAKEST), None)
if site is None:
    sys.exit("no row of a known site, so the kit is unknown")
weakest = db.findMaster(WEAKEST[site])


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())]


# A leaf drives a clock net whose every load is a clock pin of a register or a clock gate.
leaves = []
for inst in block.getInsts():
    inputs, outputs = signal_pins(inst, False), signal_pins(inst, True)
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0].getNet() is None:
        continue
    net = outputs[0].getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if net.getSigType() == "CLOCK" and loads and all(iterm.getMTerm().getSigType() == "CLOCK" for iterm in loads):
        leaves.append((len(loads), inst.getName(), inst))
if not leaves:
    sys.exit("no clock leaf buffer found")

count, name, leaf = max(leaves, key=lambda entry: (entry[0], entry[1]))
original = leaf.getMaster().getName()
if not leaf.swapMaster(weakest):
    sys.exit(f"{name} ({original}) cannot take {weakest.getName()}")
print(f"{name} swapped from {original} to {weakest.getName()}, driving {count} clock pins")
odb.write_db(db, damaged)
