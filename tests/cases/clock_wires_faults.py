# Faulty clock wires for the clock wire report

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import check_targets as targets  # noqa: E402

source, target, expect_file, absent_file = sys.argv[1:5]
block = targets.load(source)
if block is None:
    sys.exit(f"{source}: missing or holds no design")
level = block.getName()
database = block.getDb()
tech = database.getTech()
um = block.getDbUnitsPerMicron()
assigned = targets.LEVELS[level]["trunk_layers"]
lowest = tech.findLayer(assigned[0]).getRoutingLevel()
nets = targets.clock_nets(block, targets.LEVELS[level]["clocks"])
trunk = [entry["net"] for name, entry in sorted(nets.items())
         if entry["kind"] == "trunk" and entry["net"].getWire() is not None]
if not trunk:
    sys.exit(f"{source}: no routed trunk net")


def segments(net):
    return [(layer, box) for kind, layer, box in targets.pieces(net.getWire()) if kind == "segment"]


def clean(net):
    pins = targets.pin_boxes(net)
    return all(layer.getName() in assigned
               or (layer.getRoutingLevel() < lowest and targets.near(box, pins, round(targets.STUB_UM * um)))
               for layer, box in segments(net))


def add_segment(net, layer, start, end):
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


# Copy the longest horizontal trunk run onto M4. The run is copied, not
# moved, because a moved run would leave its vias without a landing.
runs = [(box, net) for net in trunk for layer, box in segments(net)
        if layer.getName() in assigned and box.dx() > box.dy()]
if not runs:
    sys.exit(f"{source}: no horizontal trunk run on {' or '.join(assigned)}")
box, copied = max(runs, key=lambda item: (item[0].dx(), item[1].getName()))
m4 = tech.findLayer("M4")
half = m4.getWidth() // 2
centre = (box.yMin() + box.yMax()) // 2
add_segment(copied, m4, (box.xMin() + half, centre), (box.xMax() - half, centre))
print(f"fault: {box.dx() / um:.1f} um of {copied.getName()} copied onto M4 at y {centre / um:.2f}", flush=True)
expected = [f"off layer: {copied.getName()} M4", "FAIL clock wires"]

# Add a 0.5 um M2 stub at a load pin of a clean trunk net. It lies within
# the stub distance of the pin, so the report must count it as a stub and
# not as a fault.
stubbed = next((net for net in trunk if net.getName() != copied.getName() and clean(net)), None)
if stubbed is None:
    sys.exit(f"{source}: no second trunk net without off-layer wire")
pin = next(iterm.getBBox() for iterm in stubbed.getITerms() if iterm.isInputSignal())
m2 = tech.findLayer("M2")
x = (pin.xMin() + pin.xMax()) // 2
y = (pin.yMin() + pin.yMax()) // 2
add_segment(stubbed, m2, (x, y), (x + round(0.5 * um), y))
print(f"stub: 0.5 um of M2 on {stubbed.getName()} at ({x / um:.2f}, {y / um:.2f})", flush=True)
absent = [f"off layer: {stubbed.getName()} M2"]

odb.write_db(database, target)
Path(expect_file).write_text("\n".join(expected) + "\n")
Path(absent_file).write_text("\n".join(absent) + "\n")
print(f"faults: {len(expected)} expected and {len(absent)} absent lines written for {target}", flush=True)
