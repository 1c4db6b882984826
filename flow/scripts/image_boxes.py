# Layout boxes for the picture

import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# one line a box: kind and corners in database units
with open(target, "w") as handle:
    die = block.getDieArea()
    handle.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif master.isSequential():
            kind = "flop"
        else:
            kind = "cell"
        box = inst.getBBox()
        handle.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            handle.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
