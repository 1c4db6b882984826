#!/usr/bin/env python3
# Shiel-RSE reference model

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def package_value(name, default):
    path = os.path.join(ROOT, "rtl", "rse_pkg.sv")
    try:
        text = open(path).read()
    except OSError:
        return default
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    return int(match.group(1)) if match else default


# sizes
REGIONS = package_value("REGIONS", 16)
SLICES = 4
TAGS = 256
LINE_MASK = (1 << 40) - 1
BITMAP_WORDS = 1024
ISSUE_CREDITS = 8
REISSUE_SLOTS = 2
MAX_REISSUES = 3
QUARANTINE_CYCLES = 2048
COUNTER_MAX = 0xFFFF

# ring
WINDOW = 0b010
OP_READ = 0
OP_WRITE = 1
OP_DONE = 2
OP_ERROR = 3
CORE_BASE = 0x1000
SLICE_BASE = 0x1400
STATUS_ENTRY = 31

# core register offsets
CTRL = 0x00
RATE = 0x01
STATUS = 0x02
QUAR_LEFT = 0x03
STALE_COUNT = 0x04
REFUSE_COUNT = 0x05
LAST_CODE = 0x06
ABANDON_COUNT = 0x07
FENCE_PENDING = 0x08

# register kinds, as the bench reads them
KIND_RW = 1
KIND_RO = 2
KIND_COUNTER = 3
KIND_CTRL = 4
KIND_VOLATILE = 5


@dataclass
class Entry:
    enable: bool = False
    stream: int = None
    base: int = None
    limit: int = None
    bitmap_base: int = None

    def hits(self, stream, line):
        if not self.enable or None in (self.stream, self.base, self.limit):
            return False
        return self.stream == stream and self.base <= line <= self.limit

    def index(self, line):
        return (line - self.base + (self.bitmap_base << 6)) & 0xFFFF

    def line_of(self, idx):
        return (self.base + idx - (self.bitmap_base << 6)) & LINE_MASK

    def words(self):
        if not self.enable or None in (self.base, self.limit, self.bitmap_base):
            return range(0)
        if self.limit < self.base:
            return range(0)
        last = ((self.bitmap_base << 6) + self.limit - self.base) >> 6
        return range(self.bitmap_base, min(last, BITMAP_WORDS - 1) + 1)


def bank_row(idx):
    return (idx >> 6) & 3, idx >> 8


class Slice:
    """Region table, dirty-line bitmap and walker of one slice."""

    def __init__(self):
        self.entries = [Entry() for _ in range(REGIONS)]
        self.words = {}
        self.summary = set()
        self.nohit = 0

    def reset(self):
        # Bank contents stay but are never read again, since every summary bit clears.
        for entry in self.entries:
            entry.enable = False
        self.summary.clear()
        self.nohit = 0

    def match(self, stream, line):
        for region, entry in enumerate(self.entries):
            if entry.hits(stream, line):
                return region
        return None

    def write(self, stream, line):
        region = self.match(stream, line)
        if region is None:
            self.nohit = min(self.nohit + 1, COUNTER_MAX)
            return None
        idx = self.entries[region].index(line)
        word = idx >> 6
        old = self.words.get(word, 0) if word in self.summary else 0
        self.words[word] = old | (1 << (idx & 63))
        self.summary.add(word)
        return region

    def walk(self, region):
        entry = self.entries[region]
        lines = []
        for word in entry.words():
            if word not in self.summary:
                continue
            bits = self.words.get(word, 0)
            self.summary.discard(word)
            self.words[word] = 0
            for bit in range(64):
                if bits >> bit & 1:
                    lines.append(entry.line_of((word << 6) | bit))
        return lines

    def dirty_lines(self, region):
        entry = self.entries[region]
        lines = []
        for word in entry.words():
            if word in self.summary:
                bits = self.words.get(word, 0)
                lines += [entry.line_of((word << 6) | b) for b in range(64) if bits >> b & 1]
        return lines


class BankSchedule:
    """W3 timing of one slice's set pipeline.

    A record for another row of a bank whose open row is still in W4 or W5
    stalls in W3, so two rows of one bank are at least three cycles apart.
    Records for the open row merge at full rate. The walker is not modelled,
    so this holds only while no walk runs in the slice.
    """

    def __init__(self):
        self.last = {}

    def cycles(self, indices):
        times = []
        now = -1
        for idx in indices:
            bank, row = bank_row(idx)
            start = now + 1
            for (other_bank, other_row), seen in self.last.items():
                if other_bank == bank and other_row != row:
                    start = max(start, seen + 3)
            self.last[(bank, row)] = start
            times.append(start)
            now = start
        return times


@dataclass
class Tag:
    busy: bool = False
    retry: int = 0
    refused: bool = False
    line: int = 0
    region: int = 0
    slice: int = 0


@dataclass
class Top:
    """Tags, tracker, acknowledgment outcomes, fences and core registers."""

    grant_enable: bool = True
    rate: int = 0
    stale: int = 0
    refuse: int = 0
    last_code: int = 0
    abandon: int = 0
    quarantine: bool = True
    quarantine_left: int = QUARANTINE_CYCLES
    tags: list = field(default_factory=lambda: [Tag() for _ in range(TAGS)])
    outstanding: list = field(default_factory=lambda: [0] * REGIONS)
    fence_pending: list = field(default_factory=lambda: [False] * REGIONS)
    fence_waiting: list = field(default_factory=lambda: [False] * REGIONS)
    walks_done: list = field(default_factory=lambda: [[False] * SLICES for _ in range(REGIONS)])

    def reset(self):
        self.__init__()

    def tick(self, cycles=1):
        if self.quarantine:
            self.quarantine_left = max(self.quarantine_left - cycles, 0)
            if self.quarantine_left == 0:
                self.quarantine = False

    def end_quarantine(self):
        self.quarantine = False
        self.quarantine_left = 0

    def busy_count(self):
        return sum(tag.busy for tag in self.tags)

    def refused_waiting(self):
        return any(tag.refused for tag in self.tags)

    def can_grant(self):
        return (self.grant_enable and not self.quarantine and not self.refused_waiting()
                and not all(tag.busy for tag in self.tags))

    def grant(self, slice_index, line, region):
        if not self.can_grant():
            return None
        number = next(i for i, tag in enumerate(self.tags) if not tag.busy)
        self.tags[number] = Tag(True, 0, False, line, region, slice_index)
        self.outstanding[region] += 1
        return number

    def reissue(self):
        for number, tag in enumerate(self.tags):
            if tag.refused:
                tag.refused = False
                return number, tag.slice, tag.line
        return None

    def acknowledge(self, code, number):
        tag = self.tags[number]
        if self.quarantine or not tag.busy:
            self.stale = min(self.stale + 1, COUNTER_MAX)
            return "stale"
        if code == 0:
            return self._free(tag, "stashed")
        self.refuse = min(self.refuse + 1, COUNTER_MAX)
        self.last_code = code
        if tag.retry == MAX_REISSUES:
            self.abandon = min(self.abandon + 1, COUNTER_MAX)
            return self._free(tag, "abandoned")
        tag.retry += 1
        tag.refused = True
        return "reissue"

    def _free(self, tag, outcome):
        tag.busy = False
        tag.refused = False
        self.outstanding[tag.region] -= 1
        return outcome

    def fence_request(self, region):
        """Returns True when the request starts walks now, False when it waits."""
        if self.fence_pending[region]:
            self.fence_waiting[region] = True
            return False
        self.fence_pending[region] = True
        self.walks_done[region] = [False] * SLICES
        return True

    def walk_done(self, region, slice_index):
        self.walks_done[region][slice_index] = True

    def releases(self):
        ready = [r for r in range(REGIONS)
                 if self.fence_pending[r] and all(self.walks_done[r]) and self.outstanding[r] == 0]
        return ready

    def release(self, region):
        self.fence_pending[region] = False
        if self.fence_waiting[region]:
            self.fence_waiting[region] = False
            self.fence_request(region)


class Block:
    """Four slices, the top and the ring station's register map."""

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.top = Top()
        self.core_in_reset = False

    def core_reset(self):
        for one in self.slices:
            one.reset()
        self.top.reset()

    def walk(self, region):
        """Walks region in all slices and returns {slice: lines in walk order}."""
        result = {}
        if self.top.fence_request(region):
            for number, one in enumerate(self.slices):
                result[number] = one.walk(region)
                self.top.walk_done(region, number)
        return result

    # ring station

    @staticmethod
    def in_window(address):
        return (address >> 11) & 7 == WINDOW

    def ring(self, word):
        op = word >> 46 & 3
        address = word >> 32 & 0x3FFF
        data = word & 0xFFFFFFFF
        if op in (OP_DONE, OP_ERROR) or not self.in_window(address):
            return word
        if self.core_in_reset:
            return ring_word(OP_ERROR, address, 0)
        if op == OP_READ:
            value = self.read(address)
            if value is None:
                return ring_word(OP_ERROR, address, 0)
            return ring_word(OP_DONE, address, value)
        if not self.write(address, data):
            return ring_word(OP_ERROR, address, 0)
        return ring_word(OP_DONE, address, data)

    def decode(self, address):
        if CORE_BASE <= address < CORE_BASE + 0x400:
            offset = address - CORE_BASE
            return ("core", offset) if offset <= FENCE_PENDING else None
        if SLICE_BASE <= address < SLICE_BASE + 0x400:
            local = address - SLICE_BASE
            slice_index, entry, word = local >> 8, local >> 3 & 31, local & 7
            if entry < REGIONS and word <= 4:
                return ("entry", slice_index, entry, word)
            if entry == STATUS_ENTRY and word <= 1:
                return ("status", slice_index, word)
        return None

    def read(self, address):
        place = self.decode(address)
        if place is None:
            return None
        top = self.top
        if place[0] == "core":
            offset = place[1]
            walking = 0
            values = {
                CTRL: int(top.grant_enable),
                RATE: top.rate,
                STATUS: int(top.quarantine) | top.busy_count() << 8 | walking << 17,
                QUAR_LEFT: top.quarantine_left if top.quarantine else 0,
                STALE_COUNT: top.stale,
                REFUSE_COUNT: top.refuse,
                LAST_CODE: top.last_code,
                ABANDON_COUNT: top.abandon,
                FENCE_PENDING: sum(1 << r for r in range(REGIONS) if top.fence_pending[r]),
            }
            return values[offset]
        if place[0] == "status":
            one = self.slices[place[1]]
            return one.nohit if place[2] == 0 else 0
        _, slice_index, number, word = place
        entry = self.slices[slice_index].entries[number]
        if word == 4:
            value = int(entry.enable) << 31
            value |= (entry.stream or 0) << 16 | (entry.bitmap_base or 0)
            return value
        field_value = [entry.base, entry.base, entry.limit, entry.limit][word] or 0
        return field_value & 0xFFFFFFFF if word in (0, 2) else field_value >> 32 & 0xFF

    def write(self, address, data):
        place = self.decode(address)
        if place is None:
            return False
        top = self.top
        if place[0] == "core":
            offset = place[1]
            if offset == CTRL:
                top.grant_enable = bool(data & 1)
                if data & 2 and top.quarantine:
                    top.end_quarantine()
            elif offset == RATE:
                top.rate = data & 0xFF
            elif offset == STALE_COUNT:
                top.stale = 0
            elif offset == REFUSE_COUNT:
                top.refuse = 0
            elif offset == ABANDON_COUNT:
                top.abandon = 0
            return True
        if place[0] == "status":
            if place[2] == 0:
                self.slices[place[1]].nohit = 0
            return True
        _, slice_index, number, word = place
        entry = self.slices[slice_index].entries[number]
        if word == 0:
            entry.base = ((entry.base or 0) & ~0xFFFFFFFF) | data
        elif word == 1:
            entry.base = ((entry.base or 0) & 0xFFFFFFFF) | (data & 0xFF) << 32
        elif word == 2:
            entry.limit = ((entry.limit or 0) & ~0xFFFFFFFF) | data
        elif word == 3:
            entry.limit = ((entry.limit or 0) & 0xFFFFFFFF) | (data & 0xFF) << 32
        else:
            entry.enable = bool(data >> 31 & 1)
            entry.stream = data >> 16 & 0xFF
            entry.bitmap_base = data & 0x3FF
        return True

    def program(self, slice_index, region, entry):
        base = SLICE_BASE + (slice_index << 8) + (region << 3)
        self.ring(ring_word(OP_WRITE, base + 4, (entry.stream << 16) | entry.bitmap_base))
        self.ring(ring_word(OP_WRITE, base + 0, entry.base & 0xFFFFFFFF))
        self.ring(ring_word(OP_WRITE, base + 1, entry.base >> 32))
        self.ring(ring_word(OP_WRITE, base + 2, entry.limit & 0xFFFFFFFF))
        self.ring(ring_word(OP_WRITE, base + 3, entry.limit >> 32))
        enable = int(entry.enable) << 31
        self.ring(ring_word(OP_WRITE, base + 4, enable | (entry.stream << 16) | entry.bitmap_base))


def ring_word(op, address, data):
    return (op & 3) << 46 | (address & 0x3FFF) << 32 | (data & 0xFFFFFFFF)


def issue_schedule(candidates, rate, latency, refusals=None):
    """Cycle-approximate issue order for one walk.

    candidates maps a slice to its lines in walk order. Grants and re-issues
    share one token every rate+1 cycles, re-issues first, then round robin.
    A grant needs a free tag and no refused tag waiting. Each command is
    answered latency cycles after it leaves, refused as often as refusals
    gives for its line. Pipeline delays between grant, command and
    acknowledgment are folded into latency, so only the order, the counts
    and the token spacing are exact. Returns (commands, counts): commands
    as (cycle, slice, tag, line, reissue) and the outcome counts.
    """
    refusals = refusals or {}
    top = Top()
    top.end_quarantine()
    queues = {s: list(lines) for s, lines in candidates.items()}
    attempts = {}
    pending = []
    commands = []
    counts = {"stashed": 0, "abandoned": 0, "reissue": 0, "stale": 0}
    cycle = 0
    next_token = 0
    turn = 0
    region = 0
    while (any(queues.values()) or pending or top.busy_count()) and cycle < 1000000:
        for item in [p for p in pending if p[0] == cycle]:
            _, number, code = item
            outcome = top.acknowledge(code, number)
            counts[outcome] += 1
            pending.remove(item)
        if cycle >= next_token:
            issued = None
            again = top.reissue()
            if again is not None:
                number, slice_index, line = again
                issued = (cycle, slice_index, number, line, True)
            else:
                order = [(turn + k) % SLICES for k in range(SLICES)]
                for slice_index in order:
                    if queues.get(slice_index):
                        number = top.grant(slice_index, queues[slice_index][0], region)
                        if number is not None:
                            line = queues[slice_index].pop(0)
                            issued = (cycle, slice_index, number, line, False)
                            turn = slice_index + 1
                        break
            if issued is not None:
                commands.append(issued)
                _, slice_index, number, line, _ = issued
                key = (slice_index, line)
                attempt = attempts.get(key, 0)
                attempts[key] = attempt + 1
                code = 0x5A if attempt < refusals.get(key, 0) else 0
                pending.append((cycle + latency, number, code))
                next_token = cycle + rate + 1
        cycle += 1
    counts["refused"] = top.refuse
    counts["cycles"] = cycle
    return commands, counts


# test cases

def region_table():
    """The region table that every bench run programs from, per slice and entry."""
    sizes = {0: 2048, 1: 2048, 2: 2048, 3: 2048, 4: 1024, 5: 1024, 6: 256, 7: 384,
             8: 256, 9: 0, 10: 512, 11: 512, 12: 1024, 13: 1024, 14: 2048, 15: 1024}
    bitmap = {0: 0, 1: 32, 2: 64, 3: 96, 4: 128, 5: 192, 6: 256, 7: 272, 8: 288,
              9: 296, 10: 320, 11: 336, 12: 352, 13: 384, 14: 512, 15: 1008}
    streams = {0: 0x10, 1: 0x11, 2: 0x12, 3: 0x13, 4: 0x20, 5: 0x21, 6: 0x30, 7: 0x30,
               8: 0x40, 9: 0x41, 10: 0x50, 11: 0x51, 12: 0x52, 13: 0x53, 14: 0x54, 15: 0x55}
    table = []
    for slice_index in range(SLICES):
        row = []
        for number in range(16):
            # Vary the line bits between 12 and 19 so that every tracker bit carries both values.
            pattern = ((number * 37 + slice_index * 91) & 0x7F) | (0x80 if (number + slice_index) % 2 else 0)
            base = ((0x3A << 32) | (slice_index << 28) | (number << 20) | (pattern << 12)
                    | ((number * 0x15) & 0x3F))
            if number == 7:
                base = row[6].base + 128
            size = sizes[number]
            limit = base + size - 1 if size else base - 1
            row.append(Entry(number != 8, streams[number], base, limit, bitmap[number]))
        table.append(row[:REGIONS])
    return table


def configured_block():
    block = Block()
    block.top.end_quarantine()
    for slice_index, row in enumerate(region_table()):
        for number, entry in enumerate(row):
            block.program(slice_index, number, entry)
    return block


def conflict_sequences(table):
    """Record sequences of the bank-conflict run: (slice, [(stream, line)])."""
    sequences = []

    # two streams, rows always in one bank
    sequences.append((0, [pair for k in range(64)
                          for pair in ((0x20, table[0][4].base + k), (0x21, table[0][5].base + k))]))

    # two streams half a row apart, so their rows part and meet again
    one, two = table[1][4], table[1][5]
    sequences.append((1, [pair for k in range(160)
                          for pair in ((0x20, one.base + 64 + k), (0x21, two.base + 96 + k))]))

    # one dense stream, never stalls
    sequences.append((2, [(0x20, table[2][4].base + 192 + k) for k in range(256)]))

    # back-to-back sets on one word and one line, two banks
    near, far = table[3][4], table[3][5]
    pattern = []
    for k in range(48):
        pattern.append((0x20, near.base + 300 + (k % 5)))
        pattern.append((0x20, near.base + 300 + (k % 5)))
        pattern.append((0x21, far.base + 64 + (k * 7 % 64)))
    sequences.append((3, pattern))

    # three rows of one bank in turn
    pattern = []
    for k in range(40):
        pattern.append((0x20, near.base + 512 + k))
        pattern.append((0x21, far.base + 512 + k))
        pattern.append((0x20, near.base + 768 + k))
    sequences.append((3, pattern))
    return sequences


def refusal_policy():
    """Refusals per line offset in entry 13, with the run's phases."""
    policy = [0] * 1024
    for offset in range(0, 128):
        policy[offset] = 1 if offset % 3 == 0 else 0
    for offset in range(128, 640):
        policy[offset] = 1 if offset % 16 == 5 else 0
    for offset in range(640, 672):
        policy[offset] = [4, 3, 2, 0][offset % 4]
    phases = [
        # name, code, slices, first offset, count
        ("rate", 0x11, (0, 3), 0, 128),
        ("dense", 0x22, (2,), 128, 512),
        ("exhaust", 0x83, (1,), 640, 32),
    ]
    return policy, phases


def hex_header(handle, what):
    handle.write("// generated by model/rse_model.py --cases tests/cases: %s\n" % what)


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    table = region_table()

    # region table
    path = os.path.join(folder, "regions.hex")
    with open(path, "w") as handle:
        hex_header(handle, "region table per slice and entry")
        handle.write("// {enable[120], stream[119:112], base[111:72], limit[71:32], bitmap_base[9:0]}\n")
        for slice_index, row in enumerate(table):
            for number, entry in enumerate(row):
                word = (int(entry.enable) << 120 | entry.stream << 112 | entry.base << 72
                        | (entry.limit & LINE_MASK) << 32 | entry.bitmap_base)
                handle.write("%032x // slice %d entry %d\n" % (word, slice_index, number))
    print("wrote", path)

    # registers and their reset values
    path = os.path.join(folder, "registers.hex")
    block = Block()
    with open(path, "w") as handle:
        hex_header(handle, "register map with reset values")
        handle.write("// {kind[115:112], address[111:96], write_mask[95:64], reset[63:32], reset_mask[31:0]}\n")
        rows = [
            (KIND_CTRL, CORE_BASE + CTRL, 0x1, 0x1, 0x3),
            (KIND_RW, CORE_BASE + RATE, 0xFF, 0, 0xFFFFFFFF),
            (KIND_VOLATILE, CORE_BASE + STATUS, 0, 0x1, 0xFFFFFFFF),
            (KIND_VOLATILE, CORE_BASE + QUAR_LEFT, 0, 0, 0xFFFFF000),
            (KIND_COUNTER, CORE_BASE + STALE_COUNT, 0, 0, 0xFFFFFFFF),
            (KIND_COUNTER, CORE_BASE + REFUSE_COUNT, 0, 0, 0xFFFFFFFF),
            (KIND_RO, CORE_BASE + LAST_CODE, 0, 0, 0xFFFFFFFF),
            (KIND_COUNTER, CORE_BASE + ABANDON_COUNT, 0, 0, 0xFFFFFFFF),
            (KIND_RO, CORE_BASE + FENCE_PENDING, 0, 0, 0xFFFFFFFF),
        ]
        for slice_index in range(SLICES):
            for number in range(REGIONS):
                base = SLICE_BASE + (slice_index << 8) + (number << 3)
                rows += [
                    (KIND_RW, base + 0, 0xFFFFFFFF, 0, 0),
                    (KIND_RW, base + 1, 0xFF, 0, 0),
                    (KIND_RW, base + 2, 0xFFFFFFFF, 0, 0),
                    (KIND_RW, base + 3, 0xFF, 0, 0),
                    (KIND_RW, base + 4, 0x80FF03FF, 0, 0x80000000),
                ]
            status = SLICE_BASE + (slice_index << 8) + (STATUS_ENTRY << 3)
            rows += [(KIND_COUNTER, status, 0, 0, 0xFFFFFFFF),
                     (KIND_VOLATILE, status + 1, 0, 0, 0xFFFFFFFF)]
        for kind, address, mask, reset, reset_mask in rows:
            value = block.read(address)
            if reset_mask and kind != KIND_VOLATILE:
                assert (value or 0) & reset_mask == reset & reset_mask, hex(address)
            handle.write("%029x\n" % (kind << 112 | address << 96 | mask << 64 | reset << 32 | reset_mask))
        handle.write("%029x // end\n" % 0)
    print("wrote", path, "(%d registers)" % len(rows))

    # addresses that decode to no register
    path = os.path.join(folder, "unmapped.hex")
    unmapped = [CORE_BASE + 0x09, CORE_BASE + 0x0F, CORE_BASE + 0x10, CORE_BASE + 0x3FF]
    for slice_index in range(SLICES):
        base = SLICE_BASE + (slice_index << 8)
        unmapped += [base + (REGIONS << 3), base + (30 << 3) + 7, base + 5, base + 7,
                     base + (STATUS_ENTRY << 3) + 2, base + (STATUS_ENTRY << 3) + 7]
    with open(path, "w") as handle:
        hex_header(handle, "window addresses that decode to no register")
        for address in unmapped:
            assert block.decode(address) is None and block.in_window(address)
            handle.write("%04x\n" % address)
        handle.write("0000 // end\n")
    print("wrote", path, "(%d addresses)" % len(unmapped))

    # bank conflicts and merges
    path = os.path.join(folder, "conflicts.hex")
    block = configured_block()
    sequences = conflict_sequences(table)
    with open(path, "w") as handle:
        hex_header(handle, "bank-conflict sequences, expected W3 span and walks")
        handle.write("// 1 {slice, count, span}: sequence; 2 {record}: record; 3 {slice, region, line}: flush; 0: end\n")
        for slice_index, records in sequences:
            indices = []
            for stream, line in records:
                region = block.slices[slice_index].match(stream, line)
                indices.append(block.slices[slice_index].entries[region].index(line))
                block.slices[slice_index].write(stream, line)
            times = BankSchedule().cycles(indices)
            span = times[-1] - times[0]
            handle.write("%016x // sequence on slice %d, %d records, span %d cycles\n"
                         % (1 << 60 | slice_index << 52 | len(records) << 32 | span,
                            slice_index, len(records), span))
            for stream, line in records:
                handle.write("%016x\n" % (2 << 60 | stream << 40 | line))
            print("conflicts: slice %d, %d records, W3 span %d cycles (%d permille)"
                  % (slice_index, len(records), span, 1000 * (len(records) - 1) // max(span, 1)))
        for region in (4, 5):
            walks = block.walk(region)
            block.top.release(region)
            for slice_index in range(SLICES):
                for line in walks[slice_index]:
                    handle.write("%016x\n" % (3 << 60 | slice_index << 56 | region << 48 | line))
        handle.write("%016x\n" % 0)
    print("wrote", path)

    # refusals
    path = os.path.join(folder, "refusals.hex")
    policy, phases = refusal_policy()
    with open(path, "w") as handle:
        hex_header(handle, "refusals per line offset of entry 13 and expected counts per phase")
        handle.write("// phase {refusals[47:32], abandons[31:16], code[7:0]}, then 1024 offsets\n")
        for name, code, slices, first, count in phases:
            candidates = {s: [table[s][13].base + first + k for k in range(count)] for s in slices}
            refusals = {(s, line): policy[line - table[s][13].base]
                        for s in slices for line in candidates[s]}
            _, counts = issue_schedule(candidates, 0, 12, refusals)
            refused = sum(min(n, MAX_REISSUES + 1) for n in refusals.values())
            abandoned = sum(1 for n in refusals.values() if n > MAX_REISSUES)
            assert counts["refused"] == refused and counts["abandoned"] == abandoned
            handle.write("%016x // %s: %d refusals, %d abandoned, code %02x\n"
                         % (refused << 32 | abandoned << 16 | code, name, refused, abandoned, code))
            print("refusals: %s, %d refusals, %d abandoned" % (name, refused, abandoned))
        for offset, count in enumerate(policy):
            handle.write("%016x\n" % count)
    print("wrote", path)


def main():
    parser = argparse.ArgumentParser(description="Shiel-RSE reference model")
    parser.add_argument("--cases", metavar="FOLDER", help="write the bench's expected figures")
    args = parser.parse_args()
    if args.cases:
        write_cases(args.cases)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
