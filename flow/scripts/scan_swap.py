# Scan flop swap

import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
db = tech.getDB()
block = design.getBlock()

# Every plain flop becomes the scan flop of its size and Vt. Both have
# only QN, so the function is unchanged and every chain inverts at each
# flop. The reset synchronizers' asynchronous-clear flops have no scan
# twin and stay out of scan.
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
scan_en = block.findBTerm("scan_en").getNet()
swapped = 0
kept = {}
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = plain.match(name)
    if not match:
        if inst.getMaster().isSequential() and name.startswith("DFF"):
            kept[name] = kept.get(name, 0) + 1
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")

    # swapMaster needs equal pin lists, so the flop is built anew under its own name
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    flop_name = inst.getName()
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, master, flop_name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_en)
    swapped += 1

print(f"scan swap: {swapped} flops swapped, kept {kept or 'none'}")
design.writeDb(target)
