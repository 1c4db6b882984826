# Faulty slice floorplan for the floorplan check

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# turn the first bank by 90 degrees in place
bank = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
              key=lambda inst: inst.getName())[0]
location = bank.getLocation()
bank.setPlacementStatus("PLACED")
bank.setOrient("R90")
bank.setLocation(location[0], location[1])
print(f"fault: {bank.getName()} turned to R90")

# move an L2 pin from the south edge to the north edge
die = block.getDieArea()
pin = block.findBTerm("l2_wr_valid").getBPins()[0]
box = pin.getBBox()
layer = pin.getBoxes()[0].getTechLayer()
odb.dbBPin_destroy(pin)
moved = odb.dbBPin_create(block.findBTerm("l2_wr_valid"))
odb.dbBox_create(moved, layer, box.xMin(), die.yMax() - box.dy(), box.xMax(), die.yMax())
moved.setPlacementStatus("FIRM")
print("fault: l2_wr_valid moved to the north edge")

# cut a scan chain at one flop
flop = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
              key=lambda inst: inst.getName())[0]
flop.findITerm("SI").disconnect()
print(f"fault: scan chain cut at {flop.getName()}")

design.writeDb(target)
