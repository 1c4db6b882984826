#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
MACRO_MODELS = os.path.join(ROOT, "rtl", "models")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
LEF = os.path.join(PLATFORM, "lef")

SCAN_FLOP = re.compile(r"SDF[HL]x")
CLOCK_GATE = re.compile(r"ICGx")
OTHER_SEQUENTIAL = re.compile(r"(DFF|DHL|DLL)")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
TIE = {"TIEHIx1": "1'b1", "TIELOx1": "1'b0"}
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1\b")
RESET_PORTS = ("rst_n", "ring_rst_n")
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed", "tri", "supply0", "supply1"}

# pattern cycles beyond the longest chain, and the fewest bits compared
# when the shift length is measured
MARGIN = 256
MIN_COMPARED = 128

failures = []


def fail(message, chain=None):
    failures.append((chain, message))
    print(f"FAIL {message}", flush=True)


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("scan shift: 0 passed, 1 failed", flush=True)
    sys.exit(1)


def note(message):
    print(message, flush=True)


# Verilog tokens
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(.)",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            # an escaped name equals the plain one when it needs no escape
            found.append(("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped))
        elif name is not None:
            found.append(("name", name))
        elif constant is not None:
            found.append(("const", constant))
        elif number is not None:
            found.append(("number", number))
        elif other is not None:
            found.append(("punct", other))
    return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if base == "d":
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = "".join(ch * width if ch in "xz?" else format(int(ch, 16), f"0{width}b") for ch in digits)
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return ["1'b" + ("x" if bit == "?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected {expected!r}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(text)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{text}")
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{text}[{index}]" for index in range(first, second + step, step)]
                self.take("]")
                return [f"{text}[{first}]"]
            return module.bits(text)
        raise SyntaxError(f"unexpected {text!r} in an expression of {module.name}")


def parse_netlist(path):
    """Structural modules of a gate-level netlist."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek()[0] != "end":
        kind, text = parser.take()
        if text != "module":
            raise SyntaxError(f"{path}: expected a module, found {text!r}")
        module = Module(parser.take()[1])
        modules[module.name] = module
        if parser.peek()[1] == "(":
            parser.take("(")
            while parser.peek()[1] != ")":
                kind, text = parser.take()
                if kind == "name":
                    module.ports.append(text)
            parser.take(")")
        parser.take(";")
        while True:
            kind, text = parser.take()
            if text == "endmodule":
                break
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = parser.range()
                while True:
                    name = parser.take()[1]
                    if width:
                        module.ranges[name] = width
                    if text in ("input", "output", "inout"):
                        module.directions[name] = text
                    if parser.peek()[1] == ",":
                        parser.take(",")
                        continue
                    parser.take(";")
                    break
            elif text == "assign":
                while True:
                    left = parser.expression(module)
                    parser.take("=")
                    right = parser.expression(module)
                    if len(left) != len(right):
                        raise SyntaxError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns.extend(zip(left, right))
                    if parser.peek()[1] == ",":
                        parser.take(",")
                        continue
                    parser.take(";")
                    break
            elif kind == "name":
                master = text
                if parser.peek()[1] == "#":
                    parser.take("#")
                    depth = 0
                    while True:
                        part = parser.take()[1]
                        depth += part == "("
                        depth -= part == ")"
                        if depth == 0:
                            break
                instance = parser.take()[1]
                connections = {}
                parser.take("(")
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()[1]
                    parser.take("(")
                    connections[pin] = [] if parser.peek()[1] == ")" else parser.expression(module)
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((instance, master, connections))
            else:
                raise SyntaxError(f"{path}: unexpected {text!r} in {module.name}")
    return modules


def port_declarations(path):
    """Port directions and ranges of every module in a model file."""
    with open(path) as handle:
        items = tokens(handle.read())
    found = {}
    current = None
    index = 0
    while index < len(items):
        kind, text = items[index]
        if text == "module":
            current = {}
            found[items[index + 1][1]] = current
            index += 2
            continue
        if text == "endmodule":
            current = None
        elif current is not None and text in ("input", "output", "inout"):
            direction = text
            index += 1
            width = None
            while items[index][1] in KEYWORDS - {"input", "output", "inout"}:
                index += 1
            if items[index][1] == "[":
                width = (int(items[index + 1][1]), int(items[index + 3][1]))
                index += 5
            while items[index][0] == "name" and items[index][1] not in KEYWORDS:
                current[items[index][1]] = (direction, width)
                index += 1
                if items[index][1] != ",":
                    break
                index += 1
            continue
        index += 1
    return found


# cell models
def liberty_files():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib.gz")))[:1]
        files += sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib")))[:1]
    if len(files) != 15:
        stop(f"models: found {len(files)} of the 15 TT Liberty files under {LIBERTY}")
    return files


def simple_attributes(text):
    """Attributes of a Liberty group body, leaving out those of the groups inside it."""
    while "{" in text:
        text = re.sub(r"\{[^{}]*\}", "", text)
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text))


def liberty_groups(text, start):
    """Groups directly inside the group whose body begins at start, and its own attributes."""
    groups = []
    depth = 1
    boundary = start
    opened = None
    for match in re.finditer(r"[{};]", text[start:]):
        position = start + match.start()
        mark = match.group()
        if mark == "{":
            if depth == 1:
                opened = (text[boundary:position].strip(), position + 1)
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth == 0:
                return groups, simple_attributes(text[start:position])
            if depth == 1:
                header, begin = opened
                groups.append((header, simple_attributes(text[begin:position])))
                boundary = position + 1
        elif depth == 1:
            boundary = position + 1
    raise SyntaxError("unterminated Liberty group")


def liberty_expression(text, cell):
    if "'" in text:
        stop(f"models: {cell} uses a postfix inversion in {text!r}")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text.strip()))
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, text, start):
    """A zero-delay model of one Liberty cell, with its flops on non-blocking assignments."""
    groups, attributes = liberty_groups(text, start)
    pins = []
    storage = []
    body = []
    for group, values in groups:
        kind = group.split("(")[0].strip()
        arguments = [part.strip().strip('"') for part in group[group.find("(") + 1:group.rfind(")")].split(",")]
        if kind == "pin" and values.get("direction") in ("input", "output"):
            pins.append((arguments[0], values["direction"]))
            if values["direction"] == "output" and "function" in values:
                body.append(f"  assign {arguments[0]} = {liberty_expression(values['function'], name)};")
            elif values["direction"] == "output" and "state_function" in values:
                body.append(f"  assign {arguments[0]} = {liberty_expression(values['state_function'], name)};")
        elif kind == "ff":
            state, inverse = arguments
            edge = "negedge" if values["clocked_on"].strip().startswith("!") else "posedge"
            clock = values["clocked_on"].strip().lstrip("!")
            events = [f"{edge} {clock}"]
            storage.append(f"  reg {state};")
            storage.append(f"  wire {inverse} = ~{state};")
            branches = []
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in values:
                    storage.append(f"  wire {control} = {liberty_expression(values[control], name)};")
                    events.append(f"posedge {control}")
                    branches.append((control, value))
            if len(branches) == 2 and values.get("clear_preset_var1") == "H":
                branches.reverse()
            elif len(branches) == 2 and values.get("clear_preset_var1") != "L":
                stop(f"models: {name} sets clear and preset to {values.get('clear_preset_var1')}")
            statement = f"{state} <= {liberty_expression(values['next_state'], name)};"
            for control, value in reversed(branches):
                statement = f"if ({control}) {state} <= {value}; else {statement}"
            storage.append(f"  always @({' or '.join(events)}) {statement}")
        elif kind == "latch":
            state, inverse = arguments
            storage.append(f"  reg {state};")
            storage.append(f"  wire {inverse} = ~{state};")
            storage.append(f"  always_latch if ({liberty_expression(values['enable'], name)}) "
                           f"{state} = {liberty_expression(values['data_in'], name)};")
        elif kind == "statetable":
            gate = attributes.get("clock_gating_integrated_cell", "")
            if gate != "latch_posedge_precontrol":
                stop(f"models: {name} has a state table but is no latch_posedge_precontrol clock gate")
            roles = {}
            for pin_group, pin_values in groups:
                for role in ("clock", "enable", "test"):
                    if pin_values.get(f"clock_gate_{role}_pin") == "true":
                        roles[role] = pin_group[pin_group.find("(") + 1:pin_group.rfind(")")].strip().strip('"')
            if set(roles) != {"clock", "enable", "test"} or arguments[-1] != "IQ":
                stop(f"models: {name} has clock gate pins {roles}")
            # enable latch, open while the clock is low
            storage.append("  reg IQ;")
            storage.append(f"  always_latch if (!{roles['clock']}) IQ = {roles['enable']} | {roles['test']};")
    if not pins:
        stop(f"models: {name} has no signal pins in its Liberty view")
    declarations = [f"  {direction} {pin};" for pin, direction in pins]
    return (f"module {name} ({', '.join(pin for pin, _ in pins)});\n" + "\n".join(declarations + storage + body)
            + "\nendmodule\n")


def cell_models(files, wanted):
    text = ""
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library = handle.read()
        for header in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", library):
            if header.group(1) in wanted:
                text += cell_model(header.group(1), library, header.end())
                wanted.discard(header.group(1))
    return text


def physical_cells():
    names = set()
    for path in glob.glob(os.path.join(LEF, "asap7sc7p5t_28_*_1x_220121a.lef")):
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


def build_models(out, modules):
    """Write the cell models that the netlists need and return every model's ports."""
    used = {}
    for module in modules.values():
        for instance, master, connections in module.instances:
            if master not in modules:
                used.setdefault(master, []).append(bool(connections))
    note(f"models: {len(used)} cell and macro types in the netlists")

    # standard cells from their Liberty functions
    files = liberty_files()
    cells = os.path.join(out, "cells.v")
    wanted = {name for name in used if "_ASAP7_75t_" in name}
    with open(cells, "w") as handle:
        handle.write(cell_models(files, wanted))
    ports = port_declarations(cells)
    standard = len(ports)
    gates = [name for name in ports if CLOCK_GATE.match(name)]

    # macros and physical-only cells
    sources = [cells]
    physical = physical_cells()
    empty = []
    for name, connected in sorted(used.items()):
        if name in ports:
            continue
        model = os.path.join(MACRO_MODELS, f"{name}.sv")
        if os.path.exists(model):
            sources.append(model)
            ports.update(port_declarations(model))
        elif name in physical and not any(connected):
            empty.append(name)
        else:
            stop(f"models: no model for {name}")
    empty_file = os.path.join(out, "physical_cells.v")
    with open(empty_file, "w") as handle:
        for name in empty:
            handle.write(f"module {name} ();\nendmodule\n")
    sources.append(empty_file)
    for name in empty:
        ports[name] = {}
    note(f"models: {standard} cell types from {len(files)} Liberty files "
         f"({len(gates)} clock gates), {len(sources) - 2} macro models, {len(empty)} physical-only types")
    return sources, ports


# connectivity of each module
class Nets:
    def __init__(self, module, modules, models):
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.pins = []
        for number, (instance, master, connections) in enumerate(module.instances):
            if master in modules:
                declared = {port: (modules[master].directions.get(port), modules[master].ranges.get(port))
                            for port in modules[master].ports}
            else:
                declared = models[master]
            pins = {}
            for pin, bits in connections.items():
                if pin not in declared:
                    raise KeyError(f"{module.name}: {instance} connects {pin}, which {master} does not have")
                direction, width = declared[pin]
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    names = [f"{pin}[{index}]" for index in range(width[0], width[1] + step, step)]
                else:
                    names = [pin]
                if bits and len(bits) != len(names):
                    raise KeyError(f"{module.name}: {instance}.{pin} takes {len(names)} bits, not {len(bits)}")
                for name, bit in zip(names, bits):
                    pins[name] = bit
                    if direction == "output":
                        self.drivers.setdefault(self.find(bit), []).append(("pin", number, name))
            self.pins.append(pins)
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for left, right in module.assigns:
            if right.startswith("1'b"):
                self.drivers.setdefault(self.find(right), []).append(("const", right))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # keep a constant as the name of its net
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def driver(self, bit):
        net = self.find(bit)
        if net.startswith("1'b"):
            return [("const", net)]
        return self.drivers.get(net, [])


class Design:
    def __init__(self, top, modules, models):
        self.top = top
        self.modules = modules
        self.nets = {name: Nets(module, modules, models) for name, module in modules.items()}

    def walk_back(self, scope, bit, through_gates=False):
        """Follow a net back through buffers, inverters and hierarchy.

        Returns the scope, the driving item and the number of inversions.
        A clock gate is passed through from its output to its clock pin
        when through_gates is set."""
        inversions = 0
        for _ in range(10000):
            module = scope[-1][1]
            nets = self.nets[module]
            drivers = nets.driver(bit)
            if len(drivers) != 1:
                return scope, ("undriven" if not drivers else "multiple", bit), inversions
            driver = drivers[0]
            if driver[0] == "const":
                return scope, driver, inversions
            if driver[0] == "port":
                if len(scope) == 1:
                    return scope, driver, inversions
                instance_number = scope[-1][0]
                scope = scope[:-1]
                bit = self.nets[scope[-1][1]].pins[instance_number].get(driver[1])
                if bit is None:
                    return scope, ("unconnected", driver[1]), inversions
                continue
            number, pin = driver[1], driver[2]
            instance, master, _ = self.modules[module].instances[number]
            if master in self.modules:
                scope = scope + ((number, master),)
                bit = pin
                continue
            base = master.split("_ASAP7")[0]
            inputs = [name for name in nets.pins[number] if name != pin]
            if base in TIE:
                return scope, ("const", TIE[base]), inversions
            if (BUFFER.match(master) or INVERTER.match(master)) and len(inputs) == 1:
                inversions += bool(INVERTER.match(master))
                bit = nets.pins[number][inputs[0]]
                continue
            if through_gates and CLOCK_GATE.match(master):
                bit = nets.pins[number]["CLK"]
                continue
            return scope, driver, inversions
        return scope, ("loop", bit), inversions

    def name(self, scope, number=None):
        parts = [self.modules[scope[index - 1][1]].instances[scope[index][0]][0] for index in range(1, len(scope))]
        if number is not None:
            parts.append(self.modules[scope[-1][1]].instances[number][0])
        return "/".join(part.lstrip("\\") for part in parts)

    def leaves(self, scope=None):
        """Every leaf instance with its scope."""
        scope = scope or ((None, self.top),)
        for number, (instance, master, _) in enumerate(self.modules[scope[-1][1]].instances):
            if master in self.modules:
                yield from self.leaves(scope + ((number, master),))
            else:
                yield scope, number, master


def root_name(design, scope, driver, inversions):
    if driver[0] == "port" and len(scope) == 1:
        return driver[1] + (" inverted" if inversions % 2 else "")
    if driver[0] == "const":
        return driver[1]
    if driver[0] == "pin":
        return f"{design.name(scope, driver[1])}.{driver[2]}"
    return f"{driver[0]} net {driver[1]}"


def trace_chain(design, number):
    """Flops of one chain from scan_out back to scan_in, and what breaks it.

    A broken chain keeps the flops found up to the break."""
    scope, bit = ((None, design.top),), f"scan_out[{number}]"
    flops = []
    inversions = 0
    seen = set()

    def broken(problem):
        return {"flops": flops[::-1], "inversions": inversions}, problem

    while True:
        scope, driver, steps = design.walk_back(scope, bit)
        inversions += steps
        if driver[0] == "port" and len(scope) == 1:
            if driver[1] != f"scan_in[{number}]":
                return broken(f"enters at {driver[1]} after {len(flops)} flops")
            break
        if driver[0] != "pin":
            return broken(f"breaks after {len(flops)} flops at {root_name(design, scope, driver, 0)}")
        module = scope[-1][1]
        _, master, _ = design.modules[module].instances[driver[1]]
        if not SCAN_FLOP.match(master) or driver[2] != "QN":
            kind = "a non-scan flop" if OTHER_SEQUENTIAL.match(master) else master
            return broken(f"breaks after {len(flops)} flops: driven by {kind} "
                          f"{design.name(scope, driver[1])}.{driver[2]}")
        key = (scope, driver[1])
        if key in seen:
            return broken(f"loops at {design.name(scope, driver[1])}")
        seen.add(key)
        flops.append(key)
        inversions += 1
        bit = design.nets[module].pins[driver[1]].get("SI")
        if bit is None:
            return broken(f"breaks at {design.name(scope, driver[1])}: SI unconnected")
    return broken(None)


def pin_root(design, cache, scope, number, pin, through_gates):
    bit = design.nets[scope[-1][1]].pins[number].get(pin)
    if bit is None:
        return "unconnected"
    key = (scope, bit, through_gates)
    if key not in cache:
        cache[key] = root_name(design, *design.walk_back(scope, bit, through_gates))
    return cache[key]


def structure(design, chains):
    """Trace every chain and check what the shift depends on."""
    traced = {}
    cache = {}
    on_chain = {}
    for number in sorted(chains):
        chain, problem = trace_chain(design, number)
        if problem:
            fail(f"trace: chain {number} {problem}", number)
            on_chain.update((key, number) for key in chain["flops"])
            continue
        flops = chain["flops"]
        if not flops:
            fail(f"trace: chain {number} holds no flops", number)
            continue
        roots = {pin_root(design, cache, scope, index, "CLK", True) for scope, index in flops}
        chain["clock"] = sorted(roots)
        chain["first"] = design.name(*flops[0])
        chain["last"] = design.name(*flops[-1])
        traced[number] = chain
        parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        note(f"trace: chain {number:2d} {len(flops):5d} flops, {chain['inversions']} inversions ({parity}), "
             f"clock {','.join(chain['clock'])}, {chain['first']} to {chain['last']}")
        if roots != {chains[number]}:
            fail(f"trace: chain {number} is clocked by {sorted(roots)}, not {chains[number]} alone", number)
        if SYNC_FIRST_STAGE.search(chain["last"]):
            fail(f"trace: chain {number} ends on a synchronizer's first stage {chain['last']}", number)
        shared = [key for key in flops if key in on_chain]
        if shared:
            fail(f"trace: chain {number} shares {len(shared)} flops with chain {on_chain[shared[0]]}, "
                 f"e.g. {design.name(*shared[0])}", number)
        on_chain.update((key, number) for key in flops)
    first_stages = sum(1 for key in on_chain if SYNC_FIRST_STAGE.search(design.name(*key)))
    note(f"trace: {first_stages} synchronizer first stages on the chains, none may be a chain's last flop")

    # every scan flop on a chain, every scan enable on scan_en
    scan_flops = []
    gates = []
    others = []
    for scope, number, master in design.leaves():
        if SCAN_FLOP.match(master):
            scan_flops.append((scope, number))
        elif CLOCK_GATE.match(master):
            gates.append((scope, number))
        elif OTHER_SEQUENTIAL.match(master):
            others.append((scope, number, master))
    missing = [key for key in scan_flops if key not in on_chain]
    if missing:
        fail(f"trace: {len(missing)} of {len(scan_flops)} scan flops are on no chain, e.g. {design.name(*missing[0])}")
    else:
        note(f"trace: all {len(scan_flops)} scan flops are on a chain")
    off_enable = [key for key in scan_flops + gates if pin_root(design, cache, *key, "SE", False) != "scan_en"]
    if off_enable:
        scope, number = off_enable[0]
        fail(f"trace: {len(off_enable)} scan flops or clock gates take SE from elsewhere than scan_en, "
             f"e.g. {design.name(scope, number)} from {pin_root(design, cache, scope, number, 'SE', False)}")
    else:
        note(f"trace: scan_en reaches SE of all {len(scan_flops)} scan flops and {len(gates)} clock gates")

    # flops outside scan: reset synchronizer flops cleared from a reset port only
    for scope, number, master in others:
        name = design.name(scope, number)
        clear = pin_root(design, cache, scope, number, "RESETN", False) if "ASR" in master else None
        preset = pin_root(design, cache, scope, number, "SETN", False) if "ASR" in master else None
        if clear not in RESET_PORTS or preset != "1'b1":
            fail(f"trace: non-scan {master} {name} is no reset synchronizer flop "
                 f"(clear from {clear}, preset from {preset})")
        else:
            note(f"trace: reset synchronizer flop {name} is on no chain, reset from {clear}, held high in shift")
    if not others:
        note("trace: no flops outside scan")
    return traced


# simulation
def chain_clocks(text):
    chains = {}
    for word in text.split():
        clock, _, numbers = word.partition(":")
        for number in numbers.split(","):
            chains[int(number)] = clock
    return chains


def write_wrapper(path, design, count):
    module = design.modules[design.top]
    fixed = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n",
             "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in module.ports:
        if port in fixed:
            connections.append(f"    .{port}({fixed[port]})")
        elif module.directions.get(port) == "input":
            connections.append(f"    .{port}({len(module.bits(port))}'b0)")
        else:
            connections.append(f"    .{port}()")
    with open(path, "w") as handle:
        handle.write(
            "// Written by scripts/scan_shift.py: the design with its functional inputs held low\n"
            "module scan_dut (\n"
            "  input clk,\n  input ring_clk,\n  input rst_n,\n  input ring_rst_n,\n  input scan_en,\n"
            f"  input [{count - 1}:0] scan_in,\n  output [{count - 1}:0] scan_out\n);\n"
            f"  {design.top} u_design (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def patterns(count, cycles):
    """A pseudo-random sequence of runs for each chain, its own for every chain.

    Runs of 1 to 32 equal bits change the netlist's state about once in
    16 cycles, which sets the simulation time, and a wrong length still
    shows at every change."""
    bits = []
    for number in range(count):
        generator = random.Random(7919 * (number + 1))
        value = generator.getrandbits(1)
        sequence = []
        while len(sequence) < cycles:
            sequence += [value] * generator.randint(1, 32)
            value ^= 1
        bits.append(sequence[:cycles])
    return bits


def run(command, timeout, log, what):
    """Run one simulator step, echo the testbench's progress and stop it at the time limit."""
    note(f"simulation: {what}")
    start = time.time()
    shown = 0
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError as error:
            stop(f"simulation: {error}")
        while process.poll() is None:
            time.sleep(2)
            with open(log) as handle:
                lines = handle.read().splitlines()
            for line in lines[shown:]:
                if line.startswith("scan_shift_tb"):
                    note(f"simulation: {line}")
            shown = len(lines)
            if time.time() - start > timeout:
                process.kill()
                process.wait()
                stop(f"simulation: {what} ran past {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines()[shown:]:
        if line.startswith("scan_shift_tb"):
            note(f"simulation: {line}")
    if process.returncode != 0 or "scan_shift_tb: FAIL" in text:
        stop(f"simulation: {what} failed with code {process.returncode}, see {log}\n{text[-3000:]}")
    note(f"simulation: {what} took {time.time() - start:.0f} s")


def read_samples(path, count, cycles):
    samples = {"clk": {}, "ring_clk": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in samples or len(fields[2]) != count:
                stop(f"simulation: unreadable sample line {line.strip()!r} in {path}")
            samples[fields[0]][int(fields[1])] = fields[2]
    for clock, rows in samples.items():
        if len(rows) != cycles:
            stop(f"simulation: {len(rows)} {clock} samples of {cycles} in {path}")
    return samples


def compare(number, pattern, rows, count, cycles, chain):
    """Find the shift delay in the simulated output and check every bit against the trace."""
    column = count - 1 - number
    sent = sum(bit << index for index, bit in enumerate(pattern))
    seen = 0
    unknown = 0
    for cycle in range(1, cycles + 1):
        value = rows[cycle][column]
        if value == "1":
            seen |= 1 << cycle
        elif value != "0":
            unknown |= 1 << cycle

    # A sample after k edges shows the bit applied before edge k - length + 1.
    def mismatches(length, inverted):
        compared = cycles - length + 1
        mask = (1 << compared) - 1
        difference = ((seen >> length) ^ sent ^ (mask if inverted else 0)) & mask
        return compared, bin(difference | ((unknown >> length) & mask)).count("1")

    measured = None
    for length in range(1, cycles - MIN_COMPARED + 2):
        for inverted in (False, True):
            if mismatches(length, inverted)[1] == 0:
                measured = (length, inverted)
                break
        if measured:
            break
    shown = (f"{measured[0]} flops, {'inverting' if measured[1] else 'non-inverting'}" if measured
             else "no shift of the pattern")
    if chain is None:
        fail(f"simulation: chain {number:2d} shows {shown}", number)
        return
    length = len(chain["flops"])
    inverted = bool(chain["inversions"] % 2)
    compared, wrong = mismatches(length, inverted)
    x_count = bin((unknown >> length) & ((1 << compared) - 1)).count("1")
    message = (f"simulation: chain {number:2d} shows {shown}; {compared} bits compared with the trace, "
               f"{wrong} wrong ({x_count} unknown)")
    if wrong or measured != (length, inverted):
        fail(message, number)
        return
    note(f"{message}: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="clock:number,... for every chain, as in SCAN_CHAINS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulator step")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # netlists
    for path in args.netlists:
        if not os.path.isfile(path):
            stop(f"netlist {path} is missing; build it with the flow first")
    os.makedirs(args.out, exist_ok=True)
    modules = {}
    for path in args.netlists:
        start = time.time()
        try:
            found = parse_netlist(path)
        except (SyntaxError, ValueError, IndexError) as error:
            stop(f"netlist {path} cannot be read: {error}")
        note(f"netlist: {path}, modules {', '.join(found)}, "
             f"{sum(len(module.instances) for module in found.values())} instances, {time.time() - start:.0f} s")
        modules.update(found)
    if args.top not in modules:
        stop(f"no module {args.top} in {' '.join(args.netlists)}")

    sources, models = build_models(args.out, modules)
    try:
        design = Design(args.top, modules, models)
    except KeyError as error:
        stop(f"netlist: {error.args[0]}")

    # chains by the trace
    try:
        chains = chain_clocks(args.chains)
    except ValueError:
        stop(f"--chains {args.chains!r} is not clock:number,... for each clock")
    count = len(design.modules[args.top].bits("scan_out"))
    if sorted(chains) != list(range(count)):
        stop(f"--chains names chains {sorted(chains)}, but {args.top} has {count} scan outputs")
    if len(design.modules[args.top].bits("scan_in")) != count:
        stop(f"{args.top} has {len(design.modules[args.top].bits('scan_in'))} scan inputs and {count} scan outputs")
    traced = structure(design, chains)
    if not traced:
        stop("trace: no chain found")

    # shift a pattern longer than the longest chain
    cycles = max(len(chain["flops"]) for chain in traced.values()) + MARGIN
    bits = patterns(count, cycles)
    pattern_file = os.path.join(args.out, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[number][cycle]) for number in reversed(range(count))) + "\n")
    wrapper = os.path.join(args.out, "scan_dut.sv")
    write_wrapper(wrapper, design, count)
    ring_mask = sum(1 << number for number, clock in chains.items() if clock == "ring_clk")

    binary = os.path.join(args.out, "scan_shift.vvp")
    samples = os.path.join(args.out, "samples.txt")
    for stale in (binary, samples):
        if os.path.exists(stale):
            os.remove(stale)
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        stop("simulation: iverilog or vvp is not on PATH")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
         f"-Pscan_shift_tb.CHAINS={count}", f"-Pscan_shift_tb.CYCLES={cycles}",
         f"-Pscan_shift_tb.RING_CHAINS={ring_mask}",
         TESTBENCH, wrapper, *sources, *args.netlists],
        args.timeout, os.path.join(args.out, "compile.log"), f"compiling {len(args.netlists)} netlists with Icarus")
    run(["vvp", "-n", binary, f"+pattern={pattern_file}", f"+samples={samples}"],
        args.timeout, os.path.join(args.out, "simulate.log"), f"shifting {cycles} cycles")
    if not os.path.exists(samples):
        stop(f"simulation: the testbench wrote no {samples}")
    rows = read_samples(samples, count, cycles)

    for number in range(count):
        compare(number, bits[number], rows[chains[number]], count, cycles, traced.get(number))

    # one result per chain, and one for each check of the whole design
    broken = {chain for chain, _ in failures if chain is not None}
    general = [message for chain, message in failures if chain is None]
    passed = count - len(broken)
    verdict = "PASS" if not failures else "FAIL"
    note(f"scan shift {args.top}: {verdict}, {passed} of {count} chains shift their pattern and match the trace, "
         f"{len(general)} design checks failed")
    note(f"{passed} passed, {len(broken) + len(general)} failed")
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
