#!/usr/bin/env python3
"""Fallback switch reference model."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

PORTS = 8
CLIENTS = 6
CELL_BLOCKS = 8
GROUPS = 2
CELLS_PER_GROUP = 256
QUEUE_LIMIT_RESET = 32
TIME_MASK = 0xFFFF

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
IDLE_BLOCK = (HEADER_CONTROL, 0x0000_0000_0000_001E)
ERROR_BLOCK = (HEADER_CONTROL, 0x3C78_F1E3_C78F_1E1E)
START_TYPES = (0x78, 0x33, 0x66)
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)

CRC_POLYNOMIAL = 0x1021
CRC_INIT = 0xFFFF


# CRC-16

def crc16_update(crc, value, width):
    """Advance the CRC over the low `width` bits of `value`, most significant bit first."""
    for bit_index in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit_index)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc16_bytes(data):
    crc = CRC_INIT
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def cell_crc(payload, header_fields):
    """CRC over payload words 0 to 7, then header bits 63:16 (`header_fields`, 48 bits)."""
    crc = CRC_INIT
    for word in payload:
        crc = crc16_update(crc, word, 64)
    return crc16_update(crc, header_fields, 48)


# Blocks

def normalize(block):
    """Return the block as the transmit side shows it: any sync header but 01 becomes 10."""
    header, data = block
    if header == HEADER_DATA:
        return (HEADER_DATA, data)
    return (HEADER_CONTROL, data)


def is_control(block):
    return block[0] != HEADER_DATA


def is_idle(block):
    return normalize(block) == IDLE_BLOCK


def is_start(block):
    return is_control(block) and (block[1] & 0xFF) in START_TYPES


def is_terminate(block):
    return is_control(block) and (block[1] & 0xFF) in TERMINATE_TYPES


def next_frame_state(inside_frame, block):
    if is_start(block):
        return True
    if is_terminate(block):
        return False
    return inside_frame


# Cell format

@dataclass
class Cell:
    sequence: int
    timestamp: int
    client: int
    control: int
    payload: list
    crc: int = 0

    @classmethod
    def build(cls, sequence, timestamp, client, blocks):
        if len(blocks) != CELL_BLOCKS:
            raise ValueError("a cell holds exactly eight blocks")
        control = 0
        for index, block in enumerate(blocks):
            if is_control(block):
                control |= 1 << index
        cell = cls(sequence & 0xFFFF, timestamp & TIME_MASK, client & 0xFF, control,
                   [data & (2**64 - 1) for _, data in blocks])
        cell.crc = cell_crc(cell.payload, cell.header_fields())
        return cell

    def header_fields(self):
        return (self.sequence << 32) | (self.timestamp << 16) | (self.client << 8) | self.control

    def header(self):
        return (self.header_fields() << 16) | self.crc

    def pack(self):
        value = self.header() << 512
        for index, word in enumerate(self.payload):
            value |= word << (64 * index)
        return value

    @classmethod
    def unpack(cls, value):
        header = value >> 512
        payload = [(value >> (64 * index)) & (2**64 - 1) for index in range(CELL_BLOCKS)]
        return cls((header >> 48) & 0xFFFF, (header >> 32) & 0xFFFF, (header >> 24) & 0xFF,
                   (header >> 16) & 0xFF, payload, header & 0xFFFF)

    def crc_ok(self):
        return self.crc == cell_crc(self.payload, self.header_fields())

    def blocks(self):
        result = []
        for index, word in enumerate(self.payload):
            header = HEADER_CONTROL if (self.control >> index) & 1 else HEADER_DATA
            result.append((header, word))
        return result


# Segmentation

class Segmenter:
    """One ingress client: eight accepted blocks make a cell, stamped at the first block."""

    def __init__(self, queue):
        self.queue = queue
        self.sequence = 0
        self.pending = []
        self.timestamp = 0

    def push(self, block, time_base):
        if not self.pending:
            self.timestamp = time_base & TIME_MASK
        self.pending.append(normalize(block))
        if len(self.pending) < CELL_BLOCKS:
            return None
        cell = Cell.build(self.sequence, self.timestamp, self.queue, self.pending)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.pending = []
        return cell


def segment(blocks, queue, time_bases=None):
    """Cut a client's stream into cells; the partial cell at the end stays behind."""
    segmenter = Segmenter(queue)
    cells = []
    for index, block in enumerate(blocks):
        time_base = time_bases[index] if time_bases else 0
        cell = segmenter.push(block, time_base)
        if cell is not None:
            cells.append(cell)
    return cells


# Queueing

@dataclass
class SharedBuffer:
    queues: int = PORTS * CLIENTS
    limits: list = field(default_factory=list)
    contents: dict = field(default_factory=dict)
    free: list = field(default_factory=lambda: [CELLS_PER_GROUP] * GROUPS)
    written: int = 0
    read: int = 0
    dropped: int = 0

    def __post_init__(self):
        if not self.limits:
            self.limits = [QUEUE_LIMIT_RESET] * self.queues
        for queue in range(self.queues):
            self.contents[queue] = deque()

    def enqueue(self, cell, read_group=None):
        """Store a cell or drop it; `read_group` is the group read in the same cycle."""
        queue = self.contents[cell.client]
        if len(queue) >= self.limits[cell.client] or sum(self.free) == 0:
            self.dropped += 1
            return False
        if read_group is not None:
            group = 1 - read_group
            if self.free[group] == 0:
                return None
        else:
            group = 0 if self.free[0] >= self.free[1] else 1
        self.free[group] -= 1
        queue.append((group, cell))
        self.written += 1
        return True

    def dequeue(self, queue):
        if not self.contents[queue]:
            return None
        group, cell = self.contents[queue].popleft()
        self.free[group] += 1
        self.read += 1
        return cell

    def count(self, queue):
        return len(self.contents[queue])


def queue_of(port, client, clients=CLIENTS):
    return port * clients + client


def egress_of(queue, clients=CLIENTS):
    return divmod(queue, clients)


# Expected egress streams

def expected_egress(sources, destinations, clients=CLIENTS):
    """Per egress client, the stream blocks that must leave it, idles removed.

    `sources` maps an ingress client (port, client) to its accepted blocks and
    `destinations` maps it to its queue. Only whole cells travel, so a partial
    cell at the end of a source is left out. Each queue must have one source.
    """
    result = {}
    for source, blocks in sources.items():
        queue = destinations[source]
        egress = egress_of(queue, clients)
        if egress in result:
            raise ValueError(f"queue {queue} has more than one source")
        whole = len(blocks) - len(blocks) % CELL_BLOCKS
        result[egress] = [normalize(block) for block in blocks[:whole] if not is_idle(block)]
    return result


# Playout

class Playout:
    """One egress client: release by time, then one block a slot with owed idle corrections."""

    def __init__(self, delay):
        self.delay = delay
        self.cells = deque()
        self.position = 0
        self.released = False
        self.inside_frame = False
        self.owed = None
        self.counters = {"tx_blocks": 0, "tx_cells": 0, "idle_inserted": 0,
                         "idle_deleted": 0, "underruns": 0, "crc_errors": 0}

    def receive(self, cell):
        self.cells.append(cell)
        self.counters["tx_cells"] += 1

    def _next(self):
        if not self.cells:
            return None
        return self.cells[0].blocks()[self.position]

    def _age(self, time_base):
        return (time_base - self.cells[0].timestamp) & TIME_MASK

    def _underrun(self):
        self.released = False
        self.owed = None
        if self.inside_frame:
            self.counters["underruns"] += 1
            return ERROR_BLOCK
        self.counters["idle_inserted"] += 1
        return IDLE_BLOCK

    def _play(self, time_base):
        block = self._next()

        # The first block of a cell sets the correction owed, replacing any not yet made
        if self.position == 0:
            if not self.cells[0].crc_ok():
                self.counters["crc_errors"] += 1
            age = self._age(time_base)
            if age < self.delay - 2:
                self.owed = "idle"
            elif age > self.delay + 2:
                self.owed = "deletion"
            else:
                self.owed = None
        self.position += 1
        if self.position == CELL_BLOCKS:
            self.cells.popleft()
            self.position = 0
        self.inside_frame = next_frame_state(self.inside_frame, block)
        self.counters["tx_blocks"] += 1
        return block

    def slot(self, time_base):
        # A client with no cell, or held until its delay, plays idles that are not counted
        if not self.released:
            if not self.cells or self._age(time_base) < self.delay:
                return IDLE_BLOCK
            self.released = True

        if self._next() is None:
            return self._underrun()

        # Make an owed correction at a slot between frames
        if not self.inside_frame and self.owed == "idle":
            self.owed = None
            self.counters["idle_inserted"] += 1
            return IDLE_BLOCK
        if not self.inside_frame and self.owed == "deletion" and self._next() == IDLE_BLOCK:
            self.owed = None
            self.position += 1
            if self.position == CELL_BLOCKS:
                self.cells.popleft()
                self.position = 0
            self.counters["idle_deleted"] += 1
            if self._next() is None:
                return self._underrun()

        return self._play(time_base)


# Self-test

def make_frame(tag, length, start_type=0x78, terminate_type=0x87):
    blocks = [(HEADER_CONTROL, (tag << 8) | start_type)]
    for index in range(length - 2):
        blocks.append((HEADER_DATA, (tag * 0x9E37_79B9 + index) & (2**64 - 1)))
    blocks.append((HEADER_CONTROL, ((tag + 1) << 8) | terminate_type))
    return blocks


def self_test():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"{'ok  ' if condition else 'FAIL'} {name}")
        if not condition:
            failures += 1

    print("Checking the CRC")
    check("CRC of the all-zero cell is 0x5819", cell_crc([0] * 8, 0) == 0x5819)
    check("CRC of '123456789' is 0x29B1", crc16_bytes(b"123456789") == 0x29B1)
    zero = Cell.build(0, 0, 0, [(HEADER_DATA, 0)] * 8)
    check("built zero cell carries 0x5819", zero.crc == 0x5819 and zero.header() == 0x5819)
    flipped = Cell.unpack(zero.pack() ^ (1 << 100))
    check("a flipped payload bit fails the CRC", not flipped.crc_ok())

    print("Checking the cell format")
    blocks = [(HEADER_CONTROL, 0x1122_3344_5566_7778)] + \
             [(HEADER_DATA, 0x0101_0101_0101_0101 * index) for index in range(1, 7)] + \
             [(0b11, 0x0000_0000_0000_0087)]
    cell = Cell.build(0x1234, 0xBEEF, 0x2A, blocks)
    check("control bits mark blocks 0 and 7", cell.control == 0x81)
    check("header of the sample cell is 0x1234BEEF2A811C0A", cell.header() == 0x1234_BEEF_2A81_1C0A)
    check("header fields sit at 63:48, 47:32, 31:24, 23:16",
          cell.header() >> 16 == 0x1234_BEEF_2A81)
    packed = cell.pack()
    check("header in bits 575:512", packed >> 512 == cell.header())
    check("payload word 0 in bits 63:0", packed & (2**64 - 1) == 0x1122_3344_5566_7778)
    check("pack and unpack agree", Cell.unpack(packed) == cell and Cell.unpack(packed).crc_ok())
    check("sync header 11 travels as a control block", cell.blocks()[7] == (HEADER_CONTROL, 0x87))

    print("Checking segmentation")
    stream = make_frame(1, 12) + [IDLE_BLOCK] * 2 + make_frame(2, 6)
    cells = segment(stream, queue=9, time_bases=list(range(100, 100 + len(stream))))
    check("20 blocks make 2 cells and leave 4", len(cells) == 2)
    check("sequence counts from 0", [c.sequence for c in cells] == [0, 1])
    check("timestamp is taken at the first block", [c.timestamp for c in cells] == [100, 108])
    check("client field is the destination queue", all(c.client == 9 for c in cells))
    segmenter = Segmenter(0)
    segmenter.sequence = 0xFFFF
    for block in stream[:16]:
        segmenter.push(block, 0)
    check("sequence wraps at 16 bits", segmenter.sequence == 1)

    print("Checking queueing")
    buffer = SharedBuffer()
    buffer.limits[3] = 2
    results = [buffer.enqueue(Cell.build(n, 0, 3, [IDLE_BLOCK] * 8)) for n in range(4)]
    check("a queue at its limit drops", results == [True, True, False, False] and buffer.dropped == 2)
    check("dequeue returns the head", buffer.dequeue(3).sequence == 0 and buffer.count(3) == 1)
    check("an empty queue answers empty", buffer.dequeue(4) is None)
    queues = PORTS * CLIENTS
    full = SharedBuffer(limits=[1023] * queues)
    stored = sum(1 for n in range(600) if full.enqueue(Cell.build(n, 0, n % queues, [IDLE_BLOCK] * 8)))
    check("the memory holds 512 cells", stored == 512 and full.dropped == 88 and full.free == [0, 0])
    hold = SharedBuffer()
    hold.free = [0, 5]
    check("a write to a full group is held", hold.enqueue(zero, read_group=1) is None)
    check("a write goes to the group not read", hold.enqueue(zero, read_group=0) and hold.free == [0, 4])

    print("Checking expected egress streams")
    sources = {(0, 1): stream, (2, 5): make_frame(7, 16)}
    destinations = {(0, 1): queue_of(3, 4), (2, 5): queue_of(0, 0)}
    expected = expected_egress(sources, destinations)
    check("whole cells only, idles removed", len(expected[(3, 4)]) == 14)
    check("stream order is kept", expected[(0, 0)] == [normalize(b) for b in make_frame(7, 16)])

    print("Checking the playout rules")

    def loaded(delay, blocks, time_bases=None):
        playout = Playout(delay)
        for cell in segment(blocks, queue=0, time_bases=time_bases or [0] * len(blocks)):
            playout.receive(cell)
        return playout

    frames = make_frame(3, 8) + make_frame(4, 6) + [IDLE_BLOCK] * 2
    playout = loaded(10, frames)
    held = [playout.slot(time_base) for time_base in range(5, 10)]
    check("the first cell is held until its delay", held == [IDLE_BLOCK] * 5)
    check("held idles are not counted", playout.counters["idle_inserted"] == 0)
    played = [playout.slot(10) for _ in range(16)]
    check("a released client plays its stream in order", played == frames)
    check("no correction within two ticks", playout.counters["idle_inserted"] == 0
          and playout.counters["idle_deleted"] == 0)

    late = loaded(10, frames)
    out = [late.slot(20) for _ in range(15)]
    check("an old cell owes a deletion, made at the next idle between frames",
          late.counters["idle_deleted"] == 1 and out[:14] == frames[:14] and out[14] == IDLE_BLOCK)

    stream = make_frame(5, 8) + make_frame(6, 8) + make_frame(13, 8)
    young = loaded(10, stream, [0] * 8 + [20] * 16)
    out = [young.slot(time_base) for time_base in [10] * 8 + [25] * 10]
    check("a young cell owes an idle, played at the next slot between frames",
          out[:16] == stream[:16] and out[16] == IDLE_BLOCK and out[17] == stream[16]
          and young.counters["idle_inserted"] == 1)

    inside = loaded(10, make_frame(7, 12) + make_frame(8, 4), [0] * 8 + [20] * 8)
    out = [inside.slot(time_base) for time_base in [10] * 8 + [25] * 9]
    check("an owed idle waits for the end of the frame",
          out[8:12] == make_frame(7, 12)[8:12] and out[12] == IDLE_BLOCK)

    stream = make_frame(9, 16) + make_frame(10, 6) + [IDLE_BLOCK] * 2
    replaced = loaded(10, stream, [0] * 16 + [10] * 8)
    out = [replaced.slot(time_base) for time_base in [10] * 8 + [20] * 16]
    check("a correction not made by the next cell is replaced by its comparison",
          out == stream and replaced.counters["idle_deleted"] == 0)

    starve = loaded(0, make_frame(11, 12)[:8])
    out = [starve.slot(0) for _ in range(10)]
    check("an underrun inside a frame plays the error block", out[8] == ERROR_BLOCK
          and starve.counters["underruns"] == 1)
    check("no idle is inserted inside a frame", starve.counters["idle_inserted"] == 0)
    gap = loaded(0, make_frame(12, 8))
    out = [gap.slot(0) for _ in range(10)]
    check("an underrun between frames plays a counted idle", out[8] == IDLE_BLOCK
          and gap.counters["idle_inserted"] == 1)

    print(f"{failures} failed" if failures else "self-test passed")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check known values and exit")
    parser.add_argument("--crc", nargs=9, metavar="HEX",
                        help="print the CRC of payload words 0 to 7 and a header (bits 63:16 used)")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 1 if self_test() else 0
    if arguments.crc:
        values = [int(text, 16) for text in arguments.crc]
        print(f"0x{cell_crc(values[:8], values[8] >> 16):04X}")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
