# Supply feed points on the top's M9 mesh

import math
import sys

from openroad import Design, Tech

source, pitch = sys.argv[1], float(sys.argv[2])
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
um = block.getDbUnitsPerMicron()

# The chip's grid lands on every M9 strap in evenly spaced rows at most one
# pitch apart, with half a spacing from the last row to each end of the strap.
print(f"# made by flow/scripts/feed_points.py from the placed top, at most {pitch:g} um apart along each strap")
for net in ("VDD", "VSS"):
    points = []
    for wire in block.findNet(net).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            x = (box.xMin() + box.xMax()) / 2 / um
            bottom, top = box.yMin() / um, box.yMax() / um
            rows = max(1, math.ceil((top - bottom) / pitch))
            step = (top - bottom) / rows
            points += [(x, bottom + step * (row + 0.5)) for row in range(rows)]
    points.sort()
    body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{net} = [{body}]")
