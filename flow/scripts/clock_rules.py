# Clock nets without spacing rules

import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Clear the tree's double-spacing rules (CTS_NDR_*). Global routing of
# the top counted those nets many times over beside the gated clocks and
# the trackers' pins, and its detours made setup fail. The nets keep their
# clock type and layers.
cleared = 0
clock_nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    clock_nets += 1
    if net.getNonDefaultRule() is not None:
        net.setNonDefaultRule(None)
        cleared += 1
if clock_nets == 0:
    sys.exit("clock_rules.py: no clock nets in the database")
print(f"flow: spacing rules cleared on {cleared} of {clock_nets} clock nets")
design.writeDb(target)
