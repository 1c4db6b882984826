# Target checks on a routed level

import argparse
import os
import re
import sys
from collections import defaultdict

import odb

SLVT_LIMIT_PCT = 35.0
CHANNEL_LIMIT_UM = 12.0
SLICE_MARGIN_UM = 4.0
MACRO_HALO_UM = 2.0
BANK_PIN_HALO_UM = 5.0
BANK = "fakeram_256x64"
PARTITION = "rse_slice"

# The target is a ceiling for the routed slice. The outline is set in
# whole microns, and one micron of slice width moves the figure by about
# 0.6 points, so the slice may lie up to two points below it.
UTILIZATION_BELOW = 2.0

# A trunk segment below its assigned layers is a pin stub when it lies
# within this distance of a pin of its own net. One micron is about two
# global-routing cells of ASAP7, room for the router's access jogs and
# far shorter than any trunk run between buffers.
STUB_UM = 1.0

LEVELS = {
    "rse_slice": {"trunk_layers": ("M5", "M6"), "clocks": ("clk",), "utilization_pct": 52.0},
    "rse_top": {"trunk_layers": ("M6", "M7"), "clocks": ("clk", "ring_clk"), "utilization_pct": None},
}
REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")

failures = []


def report(ok, key, text):
    print(f"{'PASS' if ok else 'FAIL'} {key}: {text}", flush=True)
    if not ok:
        failures.append(key)


def note(text):
    print(f"     {text}", flush=True)


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def finish():
    print(f"targets: {len(failures)} failed" if failures else "targets: all passed", flush=True)
    sys.exit(1 if failures else 0)


# The SLVT limit counts every standard cell, fill and taps included. The
# share among the other cells is printed beside it.
def cell_counts(block):
    counts = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap"}.get(master.getType(), "logic")
        slvt = master.getName().endswith("_SL")
        counts["cells"] += 1
        counts["slvt"] += slvt
        if kind == "logic":
            counts["logic"] += 1
            counts["logic_slvt"] += slvt
        else:
            counts[kind] += 1
    return counts


def check_slvt(key, counts):
    if not counts["cells"]:
        report(False, key, "no standard cells found")
        return
    share = 100.0 * counts["slvt"] / counts["cells"]
    logic_share = 100.0 * counts["logic_slvt"] / counts["logic"] if counts["logic"] else 0.0
    report(share <= SLVT_LIMIT_PCT, key,
           f"{share:.1f}% of {counts['cells']:,} cells are SLVT ({counts['slvt']:,}), limit {SLVT_LIMIT_PCT:.0f}%")
    note(f"without {counts['fill']:,} fill and {counts['tap']:,} tap cells: "
         f"{logic_share:.1f}% of {counts['logic']:,} ({counts['logic_slvt']:,})")


# utilization
def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def pin_side(inst):
    box = inst.getBBox()
    centres = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not centres:
        return None
    return "west" if sum(centres) / len(centres) < (box.xMin() + box.xMax()) / 2 else "east"


# Utilization as the specification's floorplan section defines it, and
# as the floorplan check measures it: standard cells with taps and
# without fill, over the core less every macro with a 2 um halo (5 um on
# a bank's pin edge). Partitions in the top are taken off at their
# outline. Keep-outs that overlap are counted once.
def utilization(block):
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(MACRO_HALO_UM * um)
    pin_halo = round(BANK_PIN_HALO_UM * um)
    keep_outs = []
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.getName() == PARTITION:
            keep = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        elif master.isBlock():
            keep = [box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo]
            if master.getName() == BANK:
                side = pin_side(inst)
                if side is None:
                    return None, f"bank {inst.getName()} has no signal pins to find its pin edge"
                if side == "west":
                    keep[0] = box.xMin() - pin_halo
                else:
                    keep[2] = box.xMax() + pin_halo
        else:
            if master.getType() != "CORE_SPACER":
                cell_area += master.getWidth() * master.getHeight()
            continue
        keep_outs.append((max(keep[0], core.xMin()), max(keep[1], core.yMin()),
                          min(keep[2], core.xMax()), min(keep[3], core.yMax())))
    keep_outs = [box for box in keep_outs if box[2] > box[0] and box[3] > box[1]]
    free = core.dx() * core.dy() - union_area(keep_outs)
    if free <= 0:
        return None, "the keep-outs cover the whole core"
    return 100.0 * cell_area / free, f"{cell_area / um / um:,.0f} um2 of cells over {free / um / um:,.0f} um2"


def check_utilization(level, block):
    figure, detail = utilization(block)
    key = f"utilization {level}"
    if figure is None:
        report(False, key, detail)
        return
    target = LEVELS[level]["utilization_pct"]
    if target is None:
        report(True, key, f"{figure:.1f}% ({detail}), reported only: the slice row sets the top's outline")
        return
    report(target - UTILIZATION_BELOW <= round(figure, 1) <= target, key,
           f"{figure:.1f}% ({detail}), target {target - UTILIZATION_BELOW:.0f}% to {target:.0f}%")


# channels between slices
def check_channels(block):
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                    key=lambda inst: inst.getBBox().xMin())
    if len(slices) != 4:
        report(False, "channels", f"{len(slices)} instances of {PARTITION} found, the top holds 4")
        return
    for left, right in zip(slices, slices[1:]):
        width = (right.getBBox().xMin() - left.getBBox().xMax()) / um
        report(0 <= width <= CHANNEL_LIMIT_UM, "channels",
               f"{left.getName()} to {right.getName()}: {width:.2f} um, limit {CHANNEL_LIMIT_UM:.0f} um")
    for inst in slices:
        box = inst.getBBox()
        margin = (box.yMin() - core.yMin()) / um
        report(margin >= SLICE_MARGIN_UM, "channels",
               f"{inst.getName()} stands {margin:.2f} um above the core's south edge "
               f"({(box.yMin() - die.yMin()) / um:.2f} um above the die's), at least {SLICE_MARGIN_UM:.0f} um")
    note(f"row ends: {(slices[0].getBBox().xMin() - die.xMin()) / um:.2f} um from the west edge, "
         f"{(die.xMax() - slices[-1].getBBox().xMax()) / um:.2f} um from the east edge")


# clock network
def load_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm()
    if master.getName() == PARTITION:
        return "partition"
    if master.isBlock():
        return "memory" if pin.getSigType() == "CLOCK" else "other"
    if CLOCK_GATE.match(master.getName()):
        return "gate" if pin.getName() == "CLK" else "other"
    if REPEATER.match(master.getName()):
        return "repeater"
    if pin.getSigType() == "CLOCK":
        return "register"
    return "other"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# A clock net is one reached from a clock port through repeaters and the
# clock pins of clock gates. It is a trunk net when every load is a
# repeater, a clock gate's clock pin or a partition's pin, and a leaf
# net when it drives a register or a memory clock pin, or anything else.
def clock_nets(block, ports):
    nets = {}
    pending = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            report(False, "clock nets", f"port {name} is missing or unconnected")
            continue
        pending.append((bterm.getNet(), name, False))
    while pending:
        net, root, gated = pending.pop()
        if net.getName() in nets:
            continue
        loads = defaultdict(int)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            kind = load_kind(iterm)
            if kind in ("repeater", "gate"):
                following = output_net(iterm.getInst())
                if following is None:
                    kind = "dummy"
                else:
                    pending.append((following, root, gated or kind == "gate"))
            loads[kind] += 1
        if not loads:
            kind = "unloaded"
        elif set(loads) <= {"repeater", "gate", "partition", "dummy"}:
            kind = "trunk"
        else:
            kind = "leaf"
        nets[net.getName()] = {"net": net, "kind": kind, "root": root, "gated": gated, "loads": dict(loads)}
    return nets


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes += [pin.getBBox() for pin in bterm.getBPins()]
    return boxes


def near(box, pins, reach):
    return any(box.xMin() >= pin.xMin() - reach and box.xMax() <= pin.xMax() + reach
               and box.yMin() >= pin.yMin() - reach and box.yMax() <= pin.yMax() + reach for pin in pins)


def pieces(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                yield "via", None, None
            else:
                yield "segment", shape.getTechLayer(), shape.getBox()

    # The path iterator skips the router's patches, and the decoder cannot
    # hand their offsets to Python, so they are read from the raw opcodes
    # (14 is a patch, followed by three operands), each on the layer that
    # the decoder reports at the same patch.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            layers.append(decoder.getLayer())
    offsets = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    if len(offsets) != len(layers):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(layers)} patches decoded, {len(offsets)} found")
    for layer, index in zip(layers, offsets):
        x, y = wire.getCoord(index)
        box = odb.Rect(x + wire.getData(index), y + wire.getData(index + 1),
                       x + wire.getData(index + 2), y + wire.getData(index + 3))
        yield "patch", layer, box


def check_clock(level, block):
    um = block.getDbUnitsPerMicron()
    assigned = LEVELS[level]["trunk_layers"]
    tech = block.getDb().getTech()
    lowest = tech.findLayer(assigned[0]).getRoutingLevel()
    nets = clock_nets(block, LEVELS[level]["clocks"])
    kinds = defaultdict(int)
    for entry in nets.values():
        kinds[entry["kind"]] += 1
    for root in LEVELS[level]["clocks"]:
        counted = defaultdict(int)
        for entry in nets.values():
            if entry["root"] == root:
                counted[entry["kind"]] += 1
        note(f"{root}: {counted['trunk']} trunk nets, {counted['leaf']} leaf nets, {counted['unloaded']} without load")
    if not nets:
        report(False, "clock nets", "no clock net found")
        return
    if not kinds["trunk"]:
        report(False, "clock nets", f"{len(nets)} clock nets found, none of them a trunk net")
    dummies = sum(entry["loads"].get("dummy", 0) for entry in nets.values())
    if dummies:
        note(f"{dummies} dummy loads (tree cells with no output) count as repeaters")
    for entry in nets.values():
        if entry["kind"] == "leaf" and "other" in entry["loads"]:
            note(f"{entry['net'].getName()} also drives {entry['loads']['other']} pins that are not clock pins")
        if entry["kind"] == "unloaded":
            note(f"{entry['net'].getName()} drives nothing and is not checked")

    # sum wire by layer and find trunk segments off their layers
    print(f"     tracing the wires of {len(nets)} clock nets", flush=True)
    lengths = {"trunk": defaultdict(float), "stub": defaultdict(float), "leaf": defaultdict(float)}
    patches = defaultdict(int)
    unrouted = []
    offenders = []
    trunk_segments = 0
    vias = 0
    for name, entry in sorted(nets.items()):
        if entry["kind"] == "unloaded":
            continue
        net = entry["net"]
        wire = net.getWire()
        if wire is None:
            unrouted.append(name)
            continue
        pins = pin_boxes(net) if entry["kind"] == "trunk" else []
        try:
            shapes = list(pieces(wire))
        except RuntimeError as error:
            report(False, "clock routing", f"cannot read the wire: {error}")
            return
        for kind, layer, box in shapes:
            if kind == "via":
                vias += 1
                continue
            if kind == "patch":
                patches[entry["kind"]] += 1
                length = 0.0
            else:
                length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / um
            if entry["kind"] == "leaf":
                lengths["leaf"][layer.getName()] += length
                continue
            trunk_segments += kind == "segment"
            if layer.getName() in assigned:
                lengths["trunk"][layer.getName()] += length
            elif layer.getRoutingLevel() < lowest and near(box, pins, round(STUB_UM * um)):
                lengths["stub"][layer.getName()] += length
            else:
                lengths["trunk"][layer.getName()] += length
                offenders.append((length, name, f"{layer.getName()}{' patch' if kind == 'patch' else ''}",
                                  box.xMin() / um, box.yMin() / um))
    routed = len(nets) - kinds["unloaded"] - len(unrouted)
    report(not unrouted, "clock routing",
           f"{routed} of {len(nets) - kinds['unloaded']} loaded clock nets have wires"
           + (f", not routed: {', '.join(unrouted[:5])}{' ...' if len(unrouted) > 5 else ''}" if unrouted else ""))
    if not routed:
        report(False, "clock trunk layers", "no routed clock wire to check")
        return

    # clock wire by layer
    layers = sorted(set(lengths["trunk"]) | set(lengths["stub"]) | set(lengths["leaf"]),
                    key=lambda layer_name: tech.findLayer(layer_name).getRoutingLevel())
    note(f"{'layer':<6} {'trunk um':>10} {'stub um':>10} {'leaf um':>10}")
    for layer_name in layers:
        note(f"{layer_name:<6} {lengths['trunk'][layer_name]:>10.1f} {lengths['stub'][layer_name]:>10.1f} "
             f"{lengths['leaf'][layer_name]:>10.1f}")
    note(f"{'total':<6} {sum(lengths['trunk'].values()):>10.1f} {sum(lengths['stub'].values()):>10.1f} "
         f"{sum(lengths['leaf'].values()):>10.1f}")
    on_layers = sum(lengths["trunk"][layer_name] for layer_name in assigned)
    if not trunk_segments:
        report(False, "clock trunk layers", "the trunk nets have no wire segments")
        return
    report(not offenders, "clock trunk layers",
           f"{trunk_segments} trunk segments, {on_layers:.1f} um on {' and '.join(assigned)}, "
           f"{len(offenders)} shapes off them beyond {STUB_UM} um of a pin")
    note(f"{vias} vias and {patches['trunk']} trunk and {patches['leaf']} leaf patches are not counted in the lengths")

    # list every offending net and layer, longest first
    grouped = defaultdict(list)
    for length, name, layer_name, x, y in offenders:
        grouped[(name, layer_name)].append((length, x, y))
    for gated in (False, True):
        names = {name for name, _ in grouped if nets[name]["gated"] == gated}
        total = sum(shape[0] for (name, _), found in grouped.items() if name in names for shape in found)
        note(f"off layer {'below clock gates' if gated else 'above clock gates'}: {total:.1f} um in {len(names)} nets")
    for (name, layer_name), found in sorted(grouped.items(), key=lambda item: -sum(shape[0] for shape in item[1])):
        length, x, y = max(found)
        shapes = f"{len(found)} shape{'s' if len(found) > 1 else ''}"
        note(f"off layer: {name} {layer_name} {sum(shape[0] for shape in found):.2f} um in {shapes}, "
             f"longest {length:.2f} um at ({x:.2f}, {y:.2f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("database")
    parser.add_argument("--slice", help="the routed slice, for the whole block's SLVT share (top only)")
    args = parser.parse_args()

    # read the level
    print(f"targets: reading {args.database}", flush=True)
    block = load(args.database)
    if block is None:
        report(False, "database", f"{args.database} is missing or holds no design")
        finish()
    if block.getName() != args.level:
        report(False, "database", f"{args.database} holds {block.getName()}, not {args.level}")
        finish()

    # SLVT share, of the level and of the whole block
    counts = cell_counts(block)
    check_slvt(f"slvt {args.level}", counts)
    if args.level == "rse_top":
        slice_block = load(args.slice) if args.slice else None
        if slice_block is None or slice_block.getName() != PARTITION:
            report(False, "slvt block", f"needs the routed slice database, got {args.slice!r}")
        else:
            copies = sum(inst.getMaster().getName() == PARTITION for inst in block.getInsts())
            slice_counts = cell_counts(slice_block)
            whole = defaultdict(int)
            for key in set(counts) | set(slice_counts):
                whole[key] = counts[key] + copies * slice_counts[key]
            check_slvt("slvt block", whole)
            note(f"block: {copies} slices of {slice_counts['cells']:,} cells and the top's {counts['cells']:,}")

    check_utilization(args.level, block)
    if args.level == "rse_top":
        check_channels(block)
    check_clock(args.level, block)
    finish()


if __name__ == "__main__":
    main()
