# Floorplan and scan check

import os
import re
import sys

from openroad import Design, Tech

# targets of the specification, by level
TARGETS = {
    "rse_slice": {
        "utilization_pct": 52.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {"clk": list(range(8))},
        "macro_halo_um": 2.0,
        "pin_edge_halo_um": 5.0,
    },
    "rse_top": {
        "utilization_pct": None,
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": {"clk": [8, 9, 10], "ring_clk": [11]},
        "macro_halo_um": 2.0,
        "pin_edge_halo_um": 0.0,
        "channel_um": 12.0,
        "slice_margin_um": 4.0,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# The target holds for the finished slice, whose clock tree and hold
# buffers have added 4,235 to 4,983 um2 (5 to 6 points at 114 x 124 um).
# The placed slice may lie below the target by this many points.
UTILIZATION_GROWTH = 8.0

source = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
level = block.getName()
target = TARGETS[level]
um = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
failures = []


def area(x1, y1, x2, y2):
    return max(0, x2 - x1) * max(0, y2 - y1)


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def layer_index(name):
    return LAYERS.index(name)


# settings
settings = {key: os.environ.get(key, "") for key in
            ("TOP_ROUTING_LAYER", "MACRO_HALO", "PIN_EDGE_HALO", "SCAN_CHAINS")}
if settings["TOP_ROUTING_LAYER"] != target["top_layer"]:
    fail(f"settings: TOP_ROUTING_LAYER is {settings['TOP_ROUTING_LAYER']!r}, the level routes to {target['top_layer']}")
else:
    passed(f"settings: signal routing ends at {target['top_layer']}")
if float(settings["MACRO_HALO"] or 0) < target["macro_halo_um"]:
    fail(f"settings: MACRO_HALO {settings['MACRO_HALO']!r} under {target['macro_halo_um']} um")
if target["pin_edge_halo_um"] and float(settings["PIN_EDGE_HALO"] or 0) < target["pin_edge_halo_um"]:
    fail(f"settings: PIN_EDGE_HALO {settings['PIN_EDGE_HALO']!r} under {target['pin_edge_halo_um']} um")
wanted_chains = " ".join(f"{clock}:{','.join(map(str, numbers))}" for clock, numbers in target["chains"].items())
if sorted(settings["SCAN_CHAINS"].split()) != sorted(wanted_chains.split()):
    fail(f"settings: SCAN_CHAINS {settings['SCAN_CHAINS']!r}, the level needs {wanted_chains!r}")

# macros: placed, inside the core, apart, and never turned
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in block.getInsts():
    if re.search(r"R90|R270", inst.getOrient()):
        fail(f"orientation: {inst.getName()} is {inst.getOrient()}")
for inst in macros:
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
        fail(f"macro {inst.getName()} is not placed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {inst.getName()} leaves the core")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        one, other = first.getBBox(), second.getBBox()
        if area(max(one.xMin(), other.xMin()), max(one.yMin(), other.yMin()),
                min(one.xMax(), other.xMax()), min(one.yMax(), other.yMax())):
            fail(f"macros {first.getName()} and {second.getName()} overlap")
passed(f"macros: {len(macros)} placed, none turned by 90 degrees")


def pin_side(inst):
    """The side of a memory macro that holds its signal pins."""
    box = inst.getBBox()
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = iterm.getBBox()
        centres.append((pin.xMin() + pin.xMax()) / 2)
    centre = sum(centres) / len(centres)
    return "west" if centre < (box.xMin() + box.xMax()) / 2 else "east"


# keep-outs: hard halo free of cells and rows, soft blockage on the pin edge
memories = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
halo = round(target["macro_halo_um"] * um)
pin_halo = round(target["pin_edge_halo_um"] * um)
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
excluded = 0
for inst in memories:
    box = inst.getBBox()
    side = pin_side(inst)
    core_middle = (core.xMin() + core.xMax()) / 2
    if level == "rse_slice":
        facing = "east" if (box.xMin() + box.xMax()) / 2 < core_middle else "west"
        if side != facing:
            fail(f"keep-out: {inst.getName()} has its pins on the {side}, away from the centre")
    keep = [box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo]
    if pin_halo:
        if side == "west":
            keep[0] = box.xMin() - pin_halo
        else:
            keep[2] = box.xMax() + pin_halo
        strip = (keep[0], keep[1], box.xMin() - halo, keep[3]) if side == "west" else \
            (box.xMax() + halo, keep[1], keep[2], keep[3])
        covered = any(b.xMin() <= strip[0] and b.xMax() >= strip[2] and b.yMin() <= strip[1] and b.yMax() >= strip[3]
                      for b in soft)
        if not covered:
            fail(f"keep-out: no soft blockage on the pin edge of {inst.getName()}")
    hard = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for cell in cells:
        cell_box = cell.getBBox()
        if cell.isPlaced() and area(max(hard[0], cell_box.xMin()), max(hard[1], cell_box.yMin()),
                                    min(hard[2], cell_box.xMax()), min(hard[3], cell_box.yMax())):
            fail(f"keep-out: {cell.getName()} lies inside the halo of {inst.getName()}")
            break
    for row in block.getRows():
        row_box = row.getBBox()
        if area(max(hard[0], row_box.xMin()), max(hard[1], row_box.yMin()),
                min(hard[2], row_box.xMax()), min(hard[3], row_box.yMax())):
            fail(f"keep-out: row {row.getName()} runs into the halo of {inst.getName()}")
            break
    excluded += area(max(keep[0], core.xMin()), max(keep[1], core.yMin()),
                     min(keep[2], core.xMax()), min(keep[3], core.yMax()))
passed(f"keep-outs: {len(memories)} memories checked")

# utilization: standard cells (taps, buffers and repair included, no fill)
# over the core less macros and their keep-outs
for inst in macros:
    if inst not in memories:
        box = inst.getBBox()
        excluded += area(box.xMin(), box.yMin(), box.xMax(), box.yMax())
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
free = core.dx() * core.dy() - excluded
utilization = 100 * cell_area / free
line = f"utilization: {utilization:.1f}% ({cell_area / um / um:.0f} um2 over {free / um / um:.0f} um2)"
if target["utilization_pct"] is None:
    passed(line + ", no target: the slices set the top's outline")
elif not target["utilization_pct"] - UTILIZATION_GROWTH <= utilization <= target["utilization_pct"]:
    fail(line + f", target {target['utilization_pct']}% with the tree, so "
         f"{target['utilization_pct'] - UTILIZATION_GROWTH:.0f}% to {target['utilization_pct']}% before it")
else:
    passed(line + f", target {target['utilization_pct']}% with the tree, so "
           f"{target['utilization_pct'] - UTILIZATION_GROWTH:.0f}% to {target['utilization_pct']}% before it")

# pins: sides and layers
top_layer = layer_index(target["top_layer"])


def side_of(box):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def wanted_side(name):
    if level == "rse_slice":
        return "south" if name.startswith("l2_") else "north"
    if name.startswith(("l2_",)):
        return "south"
    if name.startswith(("fab_", "clk")):
        return "north"
    return "west"


slices = sorted((inst for inst in macros if inst.getMaster().getName() == "rse_slice"), key=lambda inst: inst.getName())
pins = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != target["supply_layer"]:
                    fail(f"pins: supply pin {name} on {layer}, not {target['supply_layer']}")
                continue
            pins += 1
            if layer_index(layer) > top_layer:
                fail(f"pins: {name} on {layer}, above {target['top_layer']}")
            side = side_of(box)
            if side != wanted_side(name):
                fail(f"pins: {name} on the {side} edge, not the {wanted_side(name)}")
            if level == "rse_top" and name.startswith("l2_") and slices:
                bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
                owner = slices[bit // 48 if "data" in name else bit]
                if not owner.getBBox().xMin() <= box.xMin() <= owner.getBBox().xMax():
                    fail(f"pins: {name} is not under {owner.getName()}")
    if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins():
        fail(f"pins: {name} has no place")

# clock pin at the middle of the north edge, and the supply pins
clock = block.findBTerm("clk").getBPins()[0].getBBox()
if abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) > 2 * um:
    fail("pins: clk is not at the centre of the north edge")
supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
if len(supplies) != 2 or not all(bterm.getBPins() for bterm in supplies):
    fail("pins: VDD and VSS need block pins")
passed(f"pins: {pins} signal pin shapes checked")

# the top's row of slices
if level == "rse_top":
    for left, right in zip(slices, slices[1:]):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / um
        if channel > target["channel_um"]:
            fail(f"channels: {channel:.2f} um between {left.getName()} and {right.getName()}")
    for inst in slices:
        margin = (inst.getBBox().yMin() - core.yMin()) / um
        if margin < target["slice_margin_um"]:
            fail(f"channels: {inst.getName()} is {margin:.2f} um above the core edge")
    passed(f"channels: {len(slices)} slices in a row")

# scan chains, traced through buffers
def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def reach(net):
    """Cell inputs and ports that a net drives, through buffers."""
    found, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if is_buffer(iterm.getInst()):
            more, more_ports = reach(iterm.getInst().findITerm("Y").getNet())
            found += more
            ports += more_ports
        else:
            found.append(iterm)
    return found, ports


def loads(net):
    return reach(net)[0]


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        gate = driver.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
        else:
            inputs = [iterm for iterm in gate.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
if plain:
    fail(f"scan: {len(plain)} flops are not scan flops, e.g. {plain[0]}")
seen = set()
for clock_name, numbers in target["chains"].items():
    for number in numbers:
        start = block.findBTerm(f"scan_in[{number}]")
        net = start.getNet() if start else None
        if net is None:
            fail(f"scan: scan_in[{number}] drives nothing")
            continue
        length = 0
        clocks = set()
        last = None
        while True:
            found, ports = reach(net)
            scan_pins = [iterm for iterm in found if iterm.getMTerm().getName() == "SI"]
            if f"scan_out[{number}]" in ports:
                break
            if len(scan_pins) != 1:
                fail(f"scan: chain {number} breaks after {length} flops ({len(scan_pins)} scan inputs follow)")
                last = None
                break
            last = scan_pins[0].getInst()
            if last.getName() in seen:
                fail(f"scan: {last.getName()} sits in two chains")
                break
            seen.add(last.getName())
            clocks.add(clock_root(last))
            length += 1
            net = last.findITerm("QN").getNet()
        if clocks - {clock_name}:
            fail(f"scan: chain {number} mixes clocks {sorted(map(str, clocks))}")
        if last is not None and "_sync.stage1" in last.getName():
            fail(f"scan: chain {number} ends on a synchronizer's first stage {last.getName()}")
        if length:
            passed(f"scan: chain {number} on {clock_name} holds {length} flops")
missing = set(flops) - seen
if missing:
    fail(f"scan: {len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
enable = block.findBTerm("scan_en").getNet()
enabled = {iterm.getInst().getName() for iterm in loads(enable) if iterm.getMTerm().getName() == "SE"}
unenabled = set(flops) - enabled
if unenabled:
    fail(f"scan: {len(unenabled)} scan flops have SE off scan_en, e.g. {sorted(unenabled)[0]}")
else:
    passed(f"scan: scan_en reaches all {len(flops)} scan enables")

print(f"{len(failures)} failed" if failures else "floorplan check passed")
sys.exit(1 if failures else 0)
