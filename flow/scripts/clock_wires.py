#!/usr/bin/env python3
# Clock wire by layer

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import check_targets as targets  # noqa: E402


def routing_order(tech, names):
    return sorted(names, key=lambda name: tech.findLayer(name).getRoutingLevel())


def trace(block, level):
    um = block.getDbUnitsPerMicron()
    assigned = targets.LEVELS[level]["trunk_layers"]
    lowest = block.getDb().getTech().findLayer(assigned[0]).getRoutingLevel()
    reach = round(targets.STUB_UM * um)
    nets = targets.clock_nets(block, targets.LEVELS[level]["clocks"])
    print(f"clock_wires: tracing the wires of {len(nets)} clock nets", flush=True)

    # sort every wire segment into trunk, stub or leaf wire
    result = {
        "nets": nets,
        "layers": {"trunk": defaultdict(float), "stub": defaultdict(float), "leaf": defaultdict(float)},
        "trunk_nets": {},
        "offenders": [],
        "unrouted": [],
        "segments": 0,
    }
    for name, entry in sorted(nets.items()):
        if entry["kind"] == "unloaded":
            continue
        wire = entry["net"].getWire()
        if wire is None:
            result["unrouted"].append(name)
            continue
        is_trunk = entry["kind"] == "trunk"
        pins = targets.pin_boxes(entry["net"]) if is_trunk else []
        per_layer = defaultdict(float)
        stubs = defaultdict(float)
        for kind, layer, box in targets.pieces(wire):
            if kind == "via":
                continue
            layer_name = layer.getName()
            length = 0.0 if kind == "patch" else (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / um
            if not is_trunk:
                result["layers"]["leaf"][layer_name] += length
                continue
            result["segments"] += kind == "segment"
            if layer_name in assigned:
                per_layer[layer_name] += length
                result["layers"]["trunk"][layer_name] += length
            elif layer.getRoutingLevel() < lowest and targets.near(box, pins, reach):
                stubs[layer_name] += length
                result["layers"]["stub"][layer_name] += length
            else:
                per_layer[layer_name] += length
                result["layers"]["trunk"][layer_name] += length
                result["offenders"].append((name, layer_name + (" patch" if kind == "patch" else ""), length,
                                            box.xMin() / um, box.yMin() / um))
        if is_trunk:
            result["trunk_nets"][name] = (per_layer, stubs)
    return result


def write_report(path, level, database, block, result):
    tech = block.getDb().getTech()
    assigned = targets.LEVELS[level]["trunk_layers"]
    nets = result["nets"]
    layers = result["layers"]
    lines = [f"Clock wire by layer, {level}", "", f"Database: {database}",
             f"Trunk layers: {' and '.join(assigned)}. A trunk shape below {assigned[0]} that lies within "
             f"{targets.STUB_UM} um of a pin of its own net is a pin stub. Lengths are in um along the wire's "
             "centre line. Vias and the router's patches have no length.", ""]

    # clock nets by root
    for root in targets.LEVELS[level]["clocks"]:
        counted = defaultdict(int)
        for entry in nets.values():
            if entry["root"] == root:
                counted[entry["kind"]] += 1
        lines.append(f"{root}: {counted['trunk']} trunk nets, {counted['leaf']} leaf nets, "
                     f"{counted['unloaded']} without load")
    lines.append("")

    # wire by layer
    used = routing_order(tech, set(layers["trunk"]) | set(layers["stub"]) | set(layers["leaf"]))
    lines.append(f"{'layer':<6} {'trunk':>10} {'stub':>10} {'leaf':>10}")
    for name in used:
        lines.append(f"{name:<6} {layers['trunk'][name]:>10.1f} {layers['stub'][name]:>10.1f} "
                     f"{layers['leaf'][name]:>10.1f}")
    lines.append(f"{'total':<6} {sum(layers['trunk'].values()):>10.1f} {sum(layers['stub'].values()):>10.1f} "
                 f"{sum(layers['leaf'].values()):>10.1f}")
    lines.append("")

    # every trunk net on each layer, stubs apart
    trunk_layers = routing_order(tech, {name for per_layer, _ in result["trunk_nets"].values() for name in per_layer})
    width = max([len(name) for name in result["trunk_nets"]] + [3])
    lines.append("Trunk nets, wire by layer without stubs")
    lines.append(f"{'net':<{width}} " + " ".join(f"{name:>8}" for name in trunk_layers) + f" {'stubs':>8}")
    for name, (per_layer, stubs) in sorted(result["trunk_nets"].items()):
        lines.append(f"{name:<{width}} " + " ".join(f"{per_layer[layer]:>8.2f}" for layer in trunk_layers)
                     + f" {sum(stubs.values()):>8.2f}")
    lines.append("")

    # shapes off the trunk layers, longest first
    lines.append(f"Trunk shapes off {' and '.join(assigned)} beyond a pin stub: {len(result['offenders'])}")
    for name, layer_name, length, x, y in sorted(result["offenders"], key=lambda item: (-item[2], item[0])):
        lines.append(f"off layer: {name} {layer_name} {length:.2f} um at ({x:.2f}, {y:.2f})")
    if result["unrouted"]:
        lines.append(f"Clock nets without wires: {', '.join(result['unrouted'])}")
    lines.append("")
    lines.append(verdict(level, result))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def verdict(level, result):
    assigned = " and ".join(targets.LEVELS[level]["trunk_layers"])
    on_layers = sum(result["layers"]["trunk"][name] for name in targets.LEVELS[level]["trunk_layers"])
    if not result["trunk_nets"]:
        return "FAIL clock wires: no routed trunk net"
    if result["unrouted"]:
        return f"FAIL clock wires: {len(result['unrouted'])} clock nets without wires"
    if result["offenders"]:
        off = sum(item[2] for item in result["offenders"])
        return (f"FAIL clock wires: {len(result['offenders'])} trunk shapes ({off:.1f} um) off {assigned} "
                f"beyond {targets.STUB_UM} um of a pin, in {len({item[0] for item in result['offenders']})} nets")
    return (f"PASS clock wires: {len(result['trunk_nets'])} trunk nets, {result['segments']} segments, "
            f"{on_layers:.1f} um on {assigned}, none off them beyond a pin stub")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("report")
    parser.add_argument("--check", action="store_true", help="exit 1 when a trunk shape is off its layers")
    args = parser.parse_args()

    # read the level
    print(f"clock_wires: reading {args.database}", flush=True)
    block = targets.load(args.database)
    if block is None:
        print(f"FAIL clock wires: {args.database} is missing or holds no design", flush=True)
        return 1
    level = block.getName()
    if level not in targets.LEVELS:
        print(f"FAIL clock wires: {args.database} holds {level}, not one of {', '.join(targets.LEVELS)}", flush=True)
        return 1

    # trace, report and judge
    try:
        result = trace(block, level)
    except RuntimeError as error:
        print(f"FAIL clock wires: cannot read the wires: {error}", flush=True)
        return 1
    lines = write_report(args.report, level, args.database, block, result)
    table_end = lines.index("Trunk nets, wire by layer without stubs")
    print("\n".join(lines[5:table_end - 1]), flush=True)
    offenders = [line for line in lines[table_end:] if line.startswith("off layer:")]
    print("\n".join(offenders[:20]), flush=True)
    if len(offenders) > 20:
        print(f"... {len(offenders) - 20} more in the report")
    print(f"clock_wires: report written to {args.report}")
    print(lines[-1], flush=True)
    failed = lines[-1].startswith("FAIL") or targets.failures
    return 1 if args.check and failed else 0


if __name__ == "__main__":
    sys.exit(main())
