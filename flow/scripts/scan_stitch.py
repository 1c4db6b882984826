# Scan chain stitching

import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def clock_root(inst):
    """Follow the clock pin back through gates and buffers to its port."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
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


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# scan flops by clock
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
by_clock = {}
for flop in flops:
    by_clock.setdefault(clock_root(flop), []).append(flop)
print("scan flops by clock:", {clock: len(group) for clock, group in by_clock.items()})
if None in by_clock:
    sys.exit("scan flops without a clock port: " + ", ".join(f.getName() for f in by_clock[None][:5]))


def fed_flops(net, depth=3):
    """Flops whose D the net reaches through at most a few gates."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            if iterm.getMTerm().getName() == "D":
                found.append(inst)
        elif depth and not inst.getMaster().isSequential():
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found.extend(fed_flops(output.getNet(), depth - 1))
    return found


# Keep each synchronizer's first stage just ahead of its second stage in
# the chain, so that no chain ends on a first stage.
follower = {}
for flop in flops:
    if "_sync.stage1" in flop.getName():
        second = fed_flops(flop.findITerm("QN").getNet())
        if len(second) != 1:
            sys.exit(f"{flop.getName()} feeds {len(second)} flops, not one second stage")
        follower[flop] = second[0]
second_stages = set(follower.values())
print(f"synchronizers kept in pairs: {len(follower)}")

# Each clock's flops are cut into stripes at right angles to the edge
# that holds the scan ports. A chain runs away from the edge along one
# half of its stripe and back along the other, so both of its ends lie
# near its ports.
edge = os.environ["SCAN_PORT_EDGE"]
across, along = (0, 1) if edge in ("north", "south") else (1, 0)
outward = -1 if edge in ("north", "east") else 1
chains = {}
for word in os.environ["SCAN_CHAINS"].split():
    clock, _, numbers = word.partition(":")
    chains[clock] = [int(number) for number in numbers.split(",")]
if set(chains) != set(by_clock):
    sys.exit(f"clocks {sorted(by_clock)} but chains are set for {sorted(chains)}")

orders = {}
for clock, numbers in chains.items():
    units = [flop for flop in by_clock[clock] if flop not in second_stages]
    units.sort(key=lambda flop: centre(flop)[across])
    size = -(-len(units) // len(numbers))
    for part, number in enumerate(numbers):
        stripe = units[part * size:(part + 1) * size]
        middle = len(stripe) // 2
        going = sorted(stripe[:middle], key=lambda flop: outward * centre(flop)[along])
        coming = sorted(stripe[middle:], key=lambda flop: -outward * centre(flop)[along])
        order = []
        for flop in going + coming:
            order.append(flop)
            if flop in follower:
                order.append(follower[flop])
        orders[number] = order

# connect scan_in, the flops and scan_out in order
released = set()
for number, order in sorted(orders.items()):
    scan_in = block.findBTerm(f"scan_in[{number}]")
    scan_out = block.findBTerm(f"scan_out[{number}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{number}]"))
    previous = scan_in.getNet()
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
            flop.findITerm("QN").connect(previous)
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None:
        released.add(old)
    scan_out.connect(previous)
    print(f"chain {number}: {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

# drop tie cells that drove only the scan outputs
for net in released:
    if net.getBTerms():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        odb.dbNet_destroy(net)
        for inst in drivers:
            if inst.getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(inst)

design.writeDb(target)
