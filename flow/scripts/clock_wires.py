#!/usr/bin/env python3
"""Clock wire by layer"""

import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech


def layer_range(text):
    """M5-M6 gives {"M5", "M6"}"""
    low, high = (int(name[1:]) for name in text.split("-"))
    return {f"M{index}" for index in range(low, high + 1)}


TRUNK_LAYERS = layer_range(os.environ.get("CLOCK_LAYERS", "M5-M6"))


def is_trunk(net):
    # A trunk net drives only buffers and clock gates, no register.
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "clk"):
            if not iterm.getInst().getMaster().getName().startswith("ICG"):
                return False
    return True


def main():
    database, report = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # sum each clock net's wire segments by layer
    lengths = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
    nets = {"trunk": 0, "leaf": 0}
    off_layer = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        kind = "trunk" if is_trunk(net) else "leaf"
        nets[kind] += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        segments = []
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia():
                    segments.append((shape.getTechLayer().getName(), shape.getBox()))
        for layer, box in segments:
            length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
            lengths[kind][layer] += length
            if kind == "trunk" and layer not in TRUNK_LAYERS:
                off_layer.append((net.getName(), layer, length, box.xMin() / dbu, box.yMin() / dbu))

    # report
    layers = sorted(set(lengths["trunk"]) | set(lengths["leaf"]), key=lambda name: int(name[1:]))
    lines = [f"clock nets: {nets['trunk']} trunk, {nets['leaf']} leaf", "",
             f"{'layer':<6} {'trunk um':>10} {'leaf um':>10}"]
    for layer in layers:
        lines.append(f"{layer:<6} {lengths['trunk'][layer]:>10.1f} {lengths['leaf'][layer]:>10.1f}")
    trunk_total = sum(lengths["trunk"].values())
    trunk_on = sum(lengths["trunk"][layer] for layer in TRUNK_LAYERS)
    lines.append(f"{'total':<6} {trunk_total:>10.1f} {sum(lengths['leaf'].values()):>10.1f}")
    lines.append("")
    share = 100.0 * trunk_on / trunk_total if trunk_total else 0.0
    assigned = " and ".join(sorted(TRUNK_LAYERS, key=lambda name: int(name[1:])))
    lines.append(f"trunk wire on {assigned}: {trunk_on:.1f} of {trunk_total:.1f} um ({share:.1f}%)")
    lines.append(f"trunk segments off {assigned}: {len(off_layer)}")
    for name, layer, length, x, y in sorted(off_layer, key=lambda item: -item[2]):
        lines.append(f"  {name} {layer} {length:.2f} um at ({x:.2f}, {y:.2f})")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print("\n".join(lines[:len(layers) + 7]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
