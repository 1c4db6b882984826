# Supply feed points on the top's M9 mesh

import sys

from openroad import Design, Tech

source, pitch = sys.argv[1], float(sys.argv[2])
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
um = block.getDbUnitsPerMicron()

# The chip's grid lands on every M9 strap at most one pitch apart along it,
# so each rail gets a point where a strap meets each row of landings.
print(f"# made by flow/scripts/feed_points.py from the placed top, {pitch:g} um along each strap")
for net in ("VDD", "VSS"):
    points = []
    for wire in block.findNet(net).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            x = (box.xMin() + box.xMax()) / 2 / um
            bottom, top = box.yMin() / um, box.yMax() / um
            rows = max(1, int((top - bottom) // pitch) + 1)
            step = (top - bottom) / rows
            points += [(x, bottom + step * (row + 0.5)) for row in range(rows)]
    points.sort()
    body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{net} = [{body}]")
