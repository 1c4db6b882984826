# Slice macros and pins

import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
um = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def snap(value, pitch, offset=0):
    return offset + (value - offset) // pitch * pitch


# find the banks
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
               key=lambda inst: inst.getName())
if len(banks) != 4:
    sys.exit(f"expected 4 banks, found {len(banks)}")
print("banks:", ", ".join(inst.getName() for inst in banks))

# Place banks 0 and 1 against the west edge and 2 and 3 against the east
# edge, south first. The kit's pins sit on the macro's west side, so the
# west column is mirrored to face its pins to the centre. Rows are a
# multiple of 48 nm from the die origin, which keeps the M4 pins on track.
width = banks[0].getMaster().getWidth()
height = banks[0].getMaster().getHeight()
m4_pitch = round(0.048 * um)
south = snap(core.yMin() + m4_pitch - 1, m4_pitch)
north = snap(core.yMax() - height, m4_pitch)
places = [
    (core.xMin(), south, "MY"),
    (core.xMin(), north, "MY"),
    (core.xMax() - width, south, "R0"),
    (core.xMax() - width, north, "R0"),
]
for inst, (x, y, orient) in zip(banks, places):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"placed {inst.getName()} {orient} at ({box.xMin() / um:.3f}, {box.yMin() / um:.3f})")

# Keep a soft blockage in front of each pin edge, beyond the hard halo,
# so that global placement leaves room for the banks' hold buffers.
halo = round(float(os.environ["MACRO_HALO"]) * um)
pin_halo = round(float(os.environ["PIN_EDGE_HALO"]) * um)
for inst in banks:
    box = inst.getBBox()
    if inst.getOrient() == "MY":
        x1, x2 = box.xMax() + halo, box.xMax() + pin_halo
    else:
        x1, x2 = box.xMin() - pin_halo, box.xMin() - halo
    blockage = odb.dbBlockage_create(block, x1, box.yMin() - halo, x2, box.yMax() + halo)
    blockage.setSoft()

# Place the L2 ports on the south edge under the write path and
# everything that faces the top on the north edge, with clk at its centre.
pin_pitch = round(float(os.environ["PIN_PITCH"]) * um)
m5 = tech.getDB().getTech().findLayer("M5")
m5_grid = block.findTrackGrid(m5)
m5_x = m5_grid.getGridX()
pin_width = m5.getWidth()
pin_depth = round(0.192 * um)


def on_track(x):
    return min(m5_x, key=lambda track: abs(track - x))


def place(bterm, x, edge):
    x = on_track(x)
    if edge == "south":
        y1, y2 = die.yMin(), die.yMin() + pin_depth
    else:
        y1, y2 = die.yMax() - pin_depth, die.yMax()
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, m5, x - pin_width // 2, y1, x + pin_width // 2, y2)
    pin.setPlacementStatus("FIRM")


def row(names, centre, edge):
    start = centre - (len(names) - 1) * pin_pitch // 2
    for index, name in enumerate(names):
        place(block.findBTerm(name), start + index * pin_pitch, edge)


def bus(prefix):
    found = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]

    def bit(name):
        return int(name[name.index("[") + 1:-1]) if "[" in name else -1
    return sorted(found, key=lambda name: (name.split("[")[0], bit(name)))


# place the rows
middle = (die.xMin() + die.xMax()) // 2
south_pins = bus("l2_wr_") + bus("l2_fl_")
row(south_pins, middle, "south")

north_west = bus("cfg_") + bus("walk_") + ["rst_n", "scan_en"] + bus("scan_in") + bus("scan_out")
north_east = bus("iss_") + bus("gnt_") + bus("rei_")
place(block.findBTerm("clk"), middle, "north")
gap = 4 * pin_pitch
row(north_west, middle - gap - len(north_west) * pin_pitch // 2, "north")
row(north_east, middle + gap + len(north_east) * pin_pitch // 2, "north")

# check every pin is placed on the die
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"pins without a place: {unplaced}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.xMin() < die.xMin() or box.xMax() > die.xMax():
            sys.exit(f"pin {bterm.getName()} falls outside the die")
print(f"pins: {len(south_pins)} south, {len(north_west) + len(north_east) + 1} north")

design.writeDb(target)
