# Top macros and pins

import os
import re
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


def snap(value, pitch):
    return value // pitch * pitch


def microns(value):
    return round(float(value) * um)


# find the slices and the tracker macros
slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "rse_slice"),
                key=lambda inst: inst.getName())
trackers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"),
                  key=lambda inst: inst.getName())
if len(slices) != 4 or len(trackers) != 2:
    sys.exit(f"expected 4 slices and 2 trackers, found {len(slices)} and {len(trackers)}")

# Slices in a row along the south edge, west to east, the first on the
# 48 nm grid and the pitch a whole number of M5 and M7 tracks, so that
# all four land alike on the top's tracks.
grid = microns(0.048)
pitch = slices[0].getMaster().getWidth() + microns(os.environ["CHANNEL"])
x = snap(core.xMin() + microns(os.environ["SIDE_MARGIN"]) + grid - 1, grid)
y = snap(core.yMin() + microns(os.environ["SLICE_MARGIN"]) + grid - 1, grid)
for name in ("M5", "M7"):
    track = tech.getDB().getTech().findLayer(name).getPitch()
    if pitch % track:
        sys.exit(f"slice pitch {pitch / um} um is not a whole number of {name} tracks ({track / um} um)")
for index, inst in enumerate(slices):
    inst.setOrient("R0")
    inst.setLocation(x + index * pitch, y)
    inst.setPlacementStatus("FIRM")
    print(f"placed {inst.getName()} at ({(x + index * pitch) / um:.3f}, {y / um:.3f})")

# Stand the trackers upright, flush with the north edge of the core on
# either side of its centre, pins facing each other across the gap that
# holds the acknowledgment pipe. The kit puts the pins on the west side,
# so the western tracker is mirrored. Each is centred under the M9 strap
# pair nearest to where TRACKER_GAP would put it (TRACKER_COLUMNS, pitch
# and first centre from the core's west edge), so that its current rises
# straight to the feed points instead of along the thin M8 straps.
width = trackers[0].getMaster().getWidth()
height = trackers[0].getMaster().getHeight()
middle = (core.xMin() + core.xMax()) // 2
gap = microns(os.environ["TRACKER_GAP"])
column_pitch, column_first = (microns(value) for value in os.environ["TRACKER_COLUMNS"].split())
top = snap(core.yMax() - height, grid)


def column_place(nominal):
    centre = nominal + width // 2 - core.xMin() - column_first
    column = round(centre / column_pitch)
    return core.xMin() + column_first + column * column_pitch - width // 2


places = [(column_place(middle - gap // 2 - width), "MY"), (column_place(middle + gap // 2), "R0")]
if places[1][0] - places[0][0] - width < gap:
    sys.exit(f"trackers {(places[1][0] - places[0][0] - width) / um} um apart, under TRACKER_GAP")
for inst, (x, orient) in zip(trackers, places):
    inst.setOrient(orient)
    inst.setLocation(x, top)
    inst.setPlacementStatus("FIRM")
    print(f"placed {inst.getName()} {orient} at ({x / um:.3f}, {top / um:.3f})")

# place the pins
pin_pitch = microns(os.environ["PIN_PITCH"])
layers = tech.getDB().getTech()
m4, m5 = layers.findLayer("M4"), layers.findLayer("M5")
depth = microns(0.192)


def on_track(layer, value, vertical):
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridX() if vertical else grid.getGridY()
    return min(tracks, key=lambda track: abs(track - value))


def place(name, position, edge):
    bterm = block.findBTerm(name)
    pin = odb.dbBPin_create(bterm)
    if edge in ("north", "south"):
        x = on_track(m5, position, True)
        half = m5.getWidth() // 2
        y1, y2 = (die.yMin(), die.yMin() + depth) if edge == "south" else (die.yMax() - depth, die.yMax())
        odb.dbBox_create(pin, m5, x - half, y1, x + half, y2)
    else:
        y = on_track(m4, position, False)
        half = m4.getWidth() // 2
        odb.dbBox_create(pin, m4, die.xMin(), y - half, die.xMin() + depth, y + half)
    pin.setPlacementStatus("FIRM")


def row(names, centre, edge):
    start = centre - (len(names) - 1) * pin_pitch // 2
    for index, name in enumerate(names):
        place(name, start + index * pin_pitch, edge)


def bits(prefix, low=0, high=10**6):
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(prefix) + r"(\[(\d+)\])?", bterm.getName())
        if match:
            bit = int(match.group(2) or 0)
            if low <= bit <= high:
                found.append((bit, bterm.getName()))
    return [name for _, name in sorted(found)]


# L2 ports on the south edge, under the slice that serves them
for index, inst in enumerate(slices):
    box = inst.getBBox()
    names = (bits("l2_wr_valid", index, index) + bits("l2_wr_ready", index, index)
             + bits("l2_wr_data", 48 * index, 48 * index + 47)
             + bits("l2_fl_valid", index, index) + bits("l2_fl_ready", index, index)
             + bits("l2_fl_data", 48 * index, 48 * index + 47))
    row(names, (box.xMin() + box.xMax()) // 2, "south")

# fabric port and clock on the north edge, the clock at the centre
place("clk", (die.xMin() + die.xMax()) // 2, "north")
fabric = bits("fab_ack_valid") + bits("fab_ack_ready") + bits("fab_ack_data")
row(fabric, (die.xMin() + die.xMax()) // 2 + 8 * pin_pitch + len(fabric) * pin_pitch // 2, "north")

# ring, fence, resets and scan on the west edge, beside the strip
west = (bits("ring_clk") + bits("ring_rst_n") + bits("ring_in_valid") + bits("ring_in_ready") + bits("ring_in_data")
        + bits("ring_out_valid") + bits("ring_out_ready") + bits("ring_out_data")
        + bits("fence_req_valid") + bits("fence_req_ready") + bits("fence_req_region")
        + bits("fence_done_valid") + bits("fence_done_ready") + bits("fence_done_region")
        + bits("rst_n") + bits("scan_en") + bits("scan_in") + bits("scan_out"))
strip_middle = (slices[0].getBBox().yMax() + core.yMax()) // 2
west_centre = min(strip_middle, die.yMax() - microns(2) - len(west) * pin_pitch // 2)
row(west, west_centre, "west")

# check every pin is placed
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"pins without a place: {unplaced}")
print(f"pins: {len(west)} west, {len(fabric) + 1} north")

design.writeDb(target)
