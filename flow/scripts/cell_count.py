#!/usr/bin/env python3
# Cell count after synthesis

import json
import re
import sys

# read the statistics of the one module
with open(sys.argv[1]) as handle:
    text = handle.read()
stat = json.loads(text[text.index("{"):])
module = next(iter(stat["modules"].values()))
cells = module["num_cells_by_type"]

# count by kind and Vt
total = sum(cells.values())
flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
macros = {name: count for name, count in cells.items() if not name.endswith(("_L", "_R", "_SL"))}
vt = {}
for name, count in cells.items():
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    if match:
        vt[match.group(1)] = vt.get(match.group(1), 0) + count
standard = sum(vt.values())
area = module.get("area", 0)

# print and write the summary
summary = {
    "cells": total,
    "standard_cells": standard,
    "flops": flops,
    "clock_gates": gates,
    "macros": macros,
    "vt_percent": {key: round(100 * value / standard, 1) for key, value in sorted(vt.items())},
    "area_um2": round(float(area), 1),
}
print("synthesis count:", json.dumps(summary))
with open(sys.argv[1].replace("synth_stat.json", "1_synth.cells.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
