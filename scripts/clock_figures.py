import collections
import os
import re
import sys

import odb

# Figures of a layout's clock networks for the run records: tree cells by size, dummy loads that
# drive nothing, routed clock wire, clock gates, and the buffers that hold repair and the ECO stage
# added.
CLOCK_PORTS = ["clk", "apb_clk"]
GATE_MASTERS = re.compile(r"^(ICGx|sg13g2_s?lgcp)")


def fail(text):
    print(f"clock_figures: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("the argument is DATABASE")
if not os.path.isfile(sys.argv[1]):
    fail(f"there is no file {sys.argv[1]}")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{sys.argv[1]} holds no design")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def signal_terms(inst, io):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io]


# CLOCK NETWORK
# From each clock port through every buffer, inverter and clock gate, up to the registers.
nets = {}
tree_cells = {}
dummy_loads = {}
gates = {}
for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"there is no connected port {port}")
    waiting = [bterm.getNet()]
    while waiting:
        net = waiting.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            outputs = signal_terms(inst, "OUTPUT")
            if GATE_MASTERS.match(master):
                gates[inst.getName()] = master
            elif len(signal_terms(inst, "INPUT")) == 1 and len(outputs) == 1:
                load_net = outputs[0].getNet()
                if load_net is None or not [other for other in load_net.getITerms() if other.getIoType() == "INPUT"]:
                    dummy_loads[inst.getName()] = master
                    continue
                tree_cells[inst.getName()] = master
            else:
                continue
            for output in outputs:
                if output.getNet() is not None:
                    waiting.append(output.getNet())
if not tree_cells:
    fail("no buffer drives a clock net, so there is no tree")

# WIRE
routed = [net for net in nets.values() if net.getWire() is not None]
wire = sum(net.getWire().getLength() for net in routed) / micron

# REPAIR CELLS
hold = sum(1 for inst in block.getInsts() if re.match(r"^(hold|eco_hold)\d*", inst.getName().split("/")[-1]))
eco = collections.Counter()
for inst in block.getInsts():
    match = re.match(r"^eco_([a-z]+)", inst.getName())
    if match and not inst.getMaster().getType().startswith("CORE_SPACER"):
        eco[match[1]] += 1

print(f"FIGURE clock_nets {len(nets)}")
print(f"FIGURE clock_nets_routed {len(routed)}")
print(f"FIGURE clock_wire_um {wire:.0f}")
print(f"FIGURE clock_gates {len(gates)}")
print(f"FIGURE tree_cells {len(tree_cells)}")
for master, count in sorted(collections.Counter(tree_cells.values()).items()):
    print(f"FIGURE tree_cells {master} {count}")
print(f"FIGURE dummy_loads {len(dummy_loads)}")
print(f"FIGURE hold_buffers {hold}")
for kind, count in sorted(eco.items()):
    print(f"FIGURE eco_cells {kind} {count}")
