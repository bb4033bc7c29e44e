#!/usr/bin/env python3
# transaction-level model: timing is abstract, and a kick chain and any retries run to completion between descriptors

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

WAYS = 4
WAY_ENTRIES = 512
STASH_SLOTS = 4
KEY_BITS = 128
SCAN_POSITIONS = WAYS * WAY_ENTRIES + STASH_SLOTS

AREA_NAMES = ("table", "stash", "transit", "none")
RECORD_NAMES = ("timeout", "evicted", "interval")
RECORD_TIMEOUT = 0
RECORD_EVICTED = 1
RECORD_INTERVAL = 2

REGISTERS = {
    "CONTROL": (0x3, 0x3),
    "HASH_SEED0": (0x0, 0x1FF),
    "HASH_SEED1": (0x0, 0x1FF),
    "HASH_SEED2": (0x0, 0x1FF),
    "HASH_SEED3": (0x0, 0x1FF),
    "TIMEOUT": (0x100, 0xFFFF),
    "TIME_SHIFT": (0xA, 0x1F),
    "INTERVAL": (0x00100000, 0xFFFFFFFF),
    "KICK_LIMIT": (0x4, 0xF),
    "INTERNAL_SHARE": (0xC, 0x1F),
    "SCAN_RATE": (0x0, 0xFFFF),
}

COUNTERS = (
    "DESCRIPTORS",
    "NEW_FLOWS",
    "NOT_TRACKED",
    "STASH_INSERTS",
    "EVICTIONS",
    "TIMEOUTS",
    "EXPORT_DROPS",
    "KICKS",
    "EXPORT_RECORDS",
    "INTERVALS",
)


def hash_columns():
    return [((bit + 1) * 0x9E3779B97F4A7C15 % 2**64) >> 28 for bit in range(KEY_BITS)]


HASH_COLUMNS = hash_columns()


PACKET_MASK = 2**28 - 1
BYTE_MASK = 2**34 - 1
INTERVAL_BYTES_LIMIT = 2**32 - 1


@dataclass
class Flow:
    key: int
    packets: int
    bytes: int
    first: int
    last: int
    parity: int
    interval_bytes: int
    heavy: int = 0


@dataclass
class Member:
    key: int
    bytes: int
    closed: bool = False


class FlowCache:

    def __init__(self, depth=32):
        self.depth = depth
        self.registers = {name: reset for name, (reset, _) in REGISTERS.items()}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.table = [[None] * WAY_ENTRIES for _ in range(WAYS)]
        self.stash = [None] * STASH_SLOTS
        self.transit = None
        self.transit_way = 0
        self.victim_way = 0
        self.insert_way = 0
        self.members = []
        self.interval_start = None
        self.interval_parity = 0
        self.start_tick = [0, 0]
        self.current_time = 0
        self.scan_position = 0
        self.results = []
        self.records = []

    def write_register(self, name, value):
        if name == "TOP_COUNT_DEPTH":
            if self.counters["DESCRIPTORS"]:
                raise ValueError("TOP_COUNT_DEPTH is a parameter and must be set before the first descriptor")
            if not 1 <= value <= 63:
                raise ValueError("TOP_COUNT_DEPTH must lie in 1 to 63")
            self.depth = value
            return
        if name not in REGISTERS:
            raise ValueError(f"no writable register {name}")
        self.registers[name] = value & REGISTERS[name][1]

    def candidates(self, key):
        indexes = []
        for way in range(WAYS):
            index = self.registers[f"HASH_SEED{way}"]
            for bit in range(KEY_BITS):
                if key >> bit & 1:
                    index ^= HASH_COLUMNS[bit] >> (9 * way) & 0x1FF
            indexes.append(index)
        return indexes

    def find(self, key):
        for way, index in enumerate(self.candidates(key)):
            flow = self.table[way][index]
            if flow is not None and flow.key == key:
                return 0, way, index
        for slot, flow in enumerate(self.stash):
            if flow is not None and flow.key == key:
                return 1, slot, 0
        if self.transit is not None and self.transit.key == key:
            return 2, 0, 0
        return None

    def flow_at(self, location):
        area, way, index = location
        if area == 0:
            return self.table[way][index]
        if area == 1:
            return self.stash[way]
        return self.transit

    def stored_time(self, timestamp):
        return (timestamp >> self.registers["TIME_SHIFT"]) & 0xFFFF

    # descriptor

    def lookup(self, key, length, timestamp):
        self.counters["DESCRIPTORS"] += 1
        self.current_time = self.stored_time(timestamp)
        self.take_interval(timestamp)
        parity = self.interval_parity

        location = self.find(key)
        new = location is None
        if new:
            self.counters["NEW_FLOWS"] += 1
            flow = Flow(key, 1, length, self.current_time, self.current_time, parity, length)
            location = self.place_new(flow)
        else:
            flow = self.flow_at(location)
            # the count restarts when the flow was last updated in an earlier interval
            since_start = (flow.last - self.start_tick[parity]) & 0xFFFF
            restart = flow.parity != parity or since_start >= 2**15
            base = 0 if restart else flow.interval_bytes
            flow.interval_bytes = min(INTERVAL_BYTES_LIMIT, base + length)
            flow.parity = parity
            flow.packets = (flow.packets + 1) & PACKET_MASK
            flow.bytes = (flow.bytes + length) & BYTE_MASK
            flow.last = self.current_time

        heavy = 0
        if location[0] != 3:
            heavy = self.offer(flow)
            flow.heavy = heavy
        self.results.append((location, int(new), heavy))

        self.run_kicks()
        self.run_retries()

    def empty_way(self, indexes):
        for step in range(WAYS):
            way = (self.insert_way + step) % WAYS
            if self.table[way][indexes[way]] is None:
                self.insert_way = (self.insert_way + 1) % WAYS
                return way
        return None

    def place_new(self, flow):
        indexes = self.candidates(flow.key)
        way = self.empty_way(indexes)
        if way is not None:
            self.table[way][indexes[way]] = flow
            return 0, way, indexes[way]

        if self.transit is None:
            way = self.victim_way
            self.victim_way = (way + 1) % WAYS
            index = indexes[way]
            self.transit = self.table[way][index]
            self.transit_way = way
            self.table[way][index] = flow
            return 0, way, index

        for slot in range(STASH_SLOTS):
            if self.stash[slot] is None:
                self.stash[slot] = flow
                self.counters["STASH_INSERTS"] += 1
                return 1, slot, 0

        self.counters["NOT_TRACKED"] += 1
        return 3, 0, 0

    # insert engine

    def run_kicks(self):
        kicks = 0
        while self.transit is not None:
            if kicks == self.registers["KICK_LIMIT"]:
                self.park_transit()
                return
            kicks += 1
            self.counters["KICKS"] += 1
            indexes = self.candidates(self.transit.key)

            way = self.empty_way(indexes)
            if way is not None:
                self.table[way][indexes[way]] = self.transit
                self.transit = None
                return

            # the victim counter advances only when a new flow picks a victim, so a chain alternates between two ways
            way = self.victim_way
            if way == self.transit_way:
                way = (way + 1) % WAYS
            index = indexes[way]
            self.transit, self.table[way][index] = self.table[way][index], self.transit
            self.transit_way = way

    def park_transit(self):
        flow = self.transit
        self.transit = None
        for slot in range(STASH_SLOTS):
            if self.stash[slot] is None:
                self.stash[slot] = flow
                self.counters["STASH_INSERTS"] += 1
                return
        self.counters["EVICTIONS"] += 1
        self.close(flow.key)
        self.export_flow(flow, RECORD_EVICTED)

    def run_retries(self):
        for slot in range(STASH_SLOTS):
            flow = self.stash[slot]
            if flow is None:
                continue
            indexes = self.candidates(flow.key)
            way = self.empty_way(indexes)
            if way is not None:
                self.table[way][indexes[way]] = flow
                self.stash[slot] = None

    # aging

    def idle(self, slots):
        for _ in range(slots):
            if self.registers["CONTROL"] & 1:
                self.scan()
                self.run_retries()

    def scan(self):
        position = self.scan_position
        self.scan_position = (position + 1) % SCAN_POSITIONS
        if position < WAYS * WAY_ENTRIES:
            row = self.table[position // WAY_ENTRIES]
            slot = position % WAY_ENTRIES
        else:
            row = self.stash
            slot = position - WAYS * WAY_ENTRIES

        flow = row[slot]
        if flow is None:
            return
        age = (self.current_time - flow.last) & 0xFFFF
        if age > self.registers["TIMEOUT"]:
            row[slot] = None
            self.counters["TIMEOUTS"] += 1
            self.close(flow.key)
            self.export_flow(flow, RECORD_TIMEOUT)

    # top-count

    def open_position(self, key):
        return next((i for i, member in enumerate(self.members) if not member.closed and member.key == key), None)

    def offer(self, flow):
        value = flow.interval_bytes
        position = self.open_position(flow.key)
        if position is not None:
            member = self.members.pop(position)
            member.bytes = value
            while position > 0 and self.members[position - 1].bytes < value:
                position -= 1
            self.members.insert(position, member)
            return 1

        full = len(self.members) >= self.depth
        if full and value <= self.members[-1].bytes:
            return 0
        if full:
            self.members.pop()
        position = len(self.members)
        while position > 0 and self.members[position - 1].bytes < value:
            position -= 1
        self.members.insert(position, Member(flow.key, value))
        return 1

    # a removed flow keeps its place and count, and a later flow of the same key competes as a new one
    def close(self, key):
        position = self.open_position(key)
        if position is not None:
            self.members[position].closed = True

    # every descriptor is tested for the boundary when it is taken; the report buffer is always empty
    # here, because timing is abstract and the export queue never fills
    def take_interval(self, timestamp):
        if self.interval_start is None:
            self.interval_start = timestamp
            self.interval_parity = 0
            self.start_tick[0] = self.stored_time(timestamp)
            return
        interval = self.registers["INTERVAL"]
        if interval == 0 or not self.registers["CONTROL"] & 2:
            return
        if (timestamp - self.interval_start) & 0xFFFFFFFF < interval:
            return

        number = self.counters["INTERVALS"] & 0xFF
        for rank, member in enumerate(self.members):
            self.export(member.key, 0, member.bytes, 0, 0, RECORD_INTERVAL, rank, number)
        self.members = []
        self.counters["INTERVALS"] += 1
        self.interval_start = timestamp
        self.interval_parity ^= 1
        self.start_tick[self.interval_parity] = self.stored_time(timestamp)

    # export

    def export_flow(self, flow, kind):
        self.export(flow.key, flow.packets, flow.bytes, flow.first, flow.last, kind, 0, 0)

    def export(self, key, packets, byte_count, first, last, kind, rank, number):
        record = key
        record |= packets << 128
        record |= byte_count << 160
        record |= first << 208
        record |= last << 224
        record |= kind << 240
        record |= rank << 242
        record |= number << 248
        self.records.append((kind, record))
        self.counters["EXPORT_RECORDS"] += 1

    def report(self):
        lines = []
        for (area, way, index), new, heavy in self.results:
            lines.append(f"result area={AREA_NAMES[area]} way={way} index={index} new={new} heavy={heavy}")
        for kind, record in self.records:
            lines.append(f"export {RECORD_NAMES[kind]} {record:064x}")
        for name in COUNTERS:
            lines.append(f"counter {name} {self.counters[name]}")
        return lines


def parse_number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def run_trace(path, depth):
    cache = FlowCache(depth)
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "set" and len(words) == 3:
                cache.write_register(words[1], parse_number(words[2]))
            elif words[0] == "idle" and len(words) == 2:
                cache.idle(parse_number(words[1]))
            elif len(words) == 3:
                key = int(words[0], 16)
                length = parse_number(words[1])
                timestamp = parse_number(words[2])
                if key >> KEY_BITS or length >> 16 or timestamp >> 32:
                    raise ValueError("field out of range")
                cache.lookup(key, length, timestamp)
            else:
                raise ValueError("expected 'KEY LENGTH TIMESTAMP', 'set NAME VALUE' or 'idle SLOTS'")
        except ValueError as error:
            raise SystemExit(f"{path}:{number}: {error}")
    return cache.report()


def check(folder, depth):
    traces = sorted(Path(folder).glob("*.trace"))
    if not traces:
        print(f"FAIL no traces in {folder}")
        return 1

    failures = 0
    for trace in traces:
        expected_path = trace.with_suffix(".expected")
        if not expected_path.exists():
            print(f"FAIL {trace.name}: {expected_path.name} is missing")
            failures += 1
            continue
        lines = expected_path.read_text().splitlines()
        expected = [line.rstrip() for line in lines if line.strip() and not line.startswith("#")]
        actual = run_trace(trace, depth)

        difference = None
        for line_number in range(max(len(expected), len(actual))):
            want = expected[line_number] if line_number < len(expected) else "(end)"
            got = actual[line_number] if line_number < len(actual) else "(end)"
            if want != got:
                difference = (line_number + 1, want, got)
                break
        if difference:
            print(f"FAIL {trace.name}: line {difference[0]}")
            print(f"  expected {difference[1]}")
            print(f"  model    {difference[2]}")
            failures += 1
        else:
            print(f"PASS {trace.name} ({len(actual)} lines)")

    print(f"{len(traces) - failures} of {len(traces)} traces match")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Flow cache reference model")
    parser.add_argument("trace", nargs="?", help="descriptor trace: KEY_HEX LENGTH TIMESTAMP per line")
    parser.add_argument("--check", metavar="FOLDER", help="compare every FOLDER/*.trace with its .expected file")
    parser.add_argument("--depth", type=int, default=32, help="TOP_COUNT_DEPTH")
    arguments = parser.parse_args()

    if arguments.check:
        return check(arguments.check, arguments.depth)
    if not arguments.trace:
        parser.error("give a trace file or --check FOLDER")
    for line in run_trace(arguments.trace, arguments.depth):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
