#!/usr/bin/env python3
import argparse
import struct
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# SIZES

ADDRESS_BITS = 40
LINE_BITS = ADDRESS_BITS - 6
LANES = 16
WAYS = 2
SETS = 32
SLOTS = WAYS * SETS
RECORDS_PER_LINE = 12
READS_OUTSTANDING = 32
TILE_WORDS = 4096

FP32 = 0
FP16 = 1
UNORM8 = 2
SNORM8 = 3
ELEMENT_BYTES = (4, 2, 1, 1)
FORMAT_NAMES = ("fp32", "fp16", "unorm8", "snorm8")

# ADDRESSES AND LINES


def lane_address(base, offset):
    return (base + offset) % (1 << ADDRESS_BITS)


def line_of(address):
    return address >> 6


def byte_in_line(address):
    return address & 0x3F


def unique_lines(base, offsets, mask):
    """Return the group's unique lines in ascending order as (line, lane mask) pairs."""
    lanes_of_line = {}
    for lane in range(LANES):
        if mask >> lane & 1:
            line = line_of(lane_address(base, offsets[lane]))
            lanes_of_line[line] = lanes_of_line.get(line, 0) | (1 << lane)
    return sorted(lanes_of_line.items())


def element(line_data, byte, format):
    size = ELEMENT_BYTES[format]
    start = byte & ~(size - 1)
    return int.from_bytes(line_data[start:start + size], "little")


# CONVERSION TO FP32


def round_to_binary32(value, negative=False):
    """Round a Fraction to the nearest binary32, ties to even, and return its bits."""
    if value == 0:
        return 0x80000000 if negative else 0
    sign = 0
    if value < 0:
        sign = 1
        value = -value

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    exponent = max(exponent, -126)
    quantum = Fraction(2) ** (exponent - 23)

    scaled = value / quantum
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    # A subnormal that rounds up to 2^23 becomes the smallest normal, which the same packing gives
    if significand < 1 << 23:
        bits = significand
    elif exponent > 127:
        bits = 0xFF << 23
    else:
        bits = ((exponent + 127) << 23) | (significand - (1 << 23))
    return sign << 31 | bits


def fp16_to_fp32(half):
    sign = half >> 15 & 1
    exponent = half >> 10 & 0x1F
    mantissa = half & 0x3FF
    if exponent == 0x1F:
        if mantissa == 0:
            return sign << 31 | 0x7F800000
        return sign << 31 | 0x7F800000 | 1 << 22 | mantissa << 13
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << 24)
    else:
        magnitude = Fraction(1024 + mantissa, 1 << 10) * Fraction(2) ** (exponent - 15)
    return round_to_binary32(-magnitude if sign else magnitude, negative=bool(sign))


def unorm8_to_fp32(byte):
    return round_to_binary32(Fraction(byte, 255))


def snorm8_to_fp32(byte):
    signed = byte - 256 if byte & 0x80 else byte
    return round_to_binary32(max(Fraction(signed, 127), Fraction(-1)))


def convert(format, value):
    if format == FP32:
        return value & 0xFFFFFFFF
    if format == FP16:
        return fp16_to_fp32(value)
    if format == UNORM8:
        return unorm8_to_fp32(value)
    return snorm8_to_fp32(value)


# TILE MEMORY MAP


def tile_location(word):
    """Return (bank, row, half) of a tile word address."""
    bank = (word >> 1 ^ word >> 4 ^ word >> 7) & 7
    row = word >> 4 & 0xFF
    half = word & 1
    return bank, row, half


# MERGE TABLE


def set_index(line):
    index = 0
    for shift in range(0, LINE_BITS, 5):
        index ^= line >> shift & 0x1F
    return index


def tag_of(line):
    return line >> 5


@dataclass
class Request:
    base: int
    offsets: list
    mask: int
    group: int
    format: int
    dest: list


@dataclass
class Slot:
    state: str = "free"  # free, pending or resident
    line: int = 0
    records: list = field(default_factory=list)  # (serial, lane mask) per waiting group
    stale: bool = False  # pending when an invalidation started, never matches again
    data: bytes = b""


@dataclass
class Group:
    serial: int
    request: Request
    lines: list
    outstanding: int
    error: bool = False
    writes: dict = field(default_factory=dict)  # tile word -> candidate values
    racing: dict = field(default_factory=dict)  # tile word -> serials of overlapping groups
    shader_values: dict = field(default_factory=dict)  # tile word -> shader writes during flight


class Gsp:
    """Transaction-level model of the block as software sees it.

    The caller offers requests, answers L2 reads with respond(), and may
    invalidate or write tile words from the shader. Lookups, fills and fan-out
    are atomic events, so no fan-out job is ever in flight at a lookup. The
    read count is exact for the DUT whenever no miss meets a set whose least
    recently used resident way is still fanning out.
    """

    def __init__(self, memory=None, keep_resident=True):
        self.memory = memory if memory is not None else (lambda line: bytes(64))
        self.keep_resident = keep_resident
        self.slots = [Slot() for _ in range(SLOTS)]
        self.replace_way = [0] * SETS
        self.ingress = deque()
        self.lookups = deque()
        self.busy = {}
        self.in_flight = {}
        self.landed = {}
        self.serial = 0
        self.reads = []  # (slot, line) in issue order
        self.fences = []  # (group ID, error) in completion order
        self.tile = [None] * TILE_WORDS  # candidate values, None while never written
        self.counters = dict(groups=0, lines=0, hits=0, misses=0, resp_errors=0)

    # REQUESTS

    def offer(self, request):
        self.ingress.append(request)
        self.counters["groups"] += 1
        self.advance()

    def advance(self):
        while True:
            if self.lookups:
                if not self.lookup(*self.lookups[0]):
                    return
                self.lookups.popleft()
                continue
            if not self.ingress or self.ingress[0].group in self.busy:
                return
            self.start(self.ingress.popleft())

    def start(self, request):
        if request.mask == 0:
            self.fences.append((request.group, False))
            return
        self.serial += 1
        lines = unique_lines(request.base, request.offsets, request.mask)
        group = Group(self.serial, request, lines, bin(request.mask).count("1"))

        # Record overlapping destinations, whose final value is free among the writers
        for word in self.destinations(request):
            for other in self.in_flight.values():
                if word in self.destinations(other.request):
                    group.racing.setdefault(word, set()).add(other.serial)
                    other.racing.setdefault(word, set()).add(group.serial)

        self.busy[request.group] = group
        self.in_flight[group.serial] = group
        for line, lanes in lines:
            self.lookups.append((group.serial, line, lanes))

    @staticmethod
    def destinations(request):
        return {request.dest[lane] for lane in range(LANES) if request.mask >> lane & 1}

    def lookup(self, serial, line, lanes):
        """Look up one unique line. Return False when the issue stalls."""
        index = set_index(line)
        for way in range(WAYS):
            slot = self.slots[way * SETS + index]
            if slot.state == "free" or slot.stale or slot.line != line:
                continue
            if slot.state == "pending" and len(slot.records) == RECORDS_PER_LINE:
                return False
            self.count_lookup(hit=True)
            self.replace_way[index] = 1 - way
            if slot.state == "resident":
                self.fan_out(serial, lanes, slot.data, error=False)
            else:
                slot.records.append((serial, lanes))
            return True

        if len(self.outstanding_reads()) == READS_OUTSTANDING:
            return False
        way = self.choose_way(index)
        if way is None:
            return False
        self.count_lookup(hit=False)
        self.replace_way[index] = 1 - way
        number = way * SETS + index
        self.slots[number] = Slot(state="pending", line=line, records=[(serial, lanes)])
        self.reads.append((number, line))
        return True

    def choose_way(self, index):
        states = [self.slots[way * SETS + index].state for way in range(WAYS)]
        if "free" in states:
            return states.index("free")
        preferred = self.replace_way[index]
        for way in (preferred, 1 - preferred):
            if states[way] == "resident":
                return way
        return None

    def count_lookup(self, hit):
        self.counters["lines"] += 1
        self.counters["hits" if hit else "misses"] += 1

    # L2 RESPONSES AND FILL

    def outstanding_reads(self):
        return [(number, slot.line) for number, slot in enumerate(self.slots)
                if slot.state == "pending"]

    def respond(self, slot_number, data=None, error=False):
        """Complete the read of a slot (its arid) with the line data and the OR of both responses."""
        slot = self.slots[slot_number]
        if slot.state != "pending":
            raise ValueError(f"slot {slot_number} has no read outstanding")
        if data is None:
            data = self.memory(slot.line)
        if error:
            self.counters["resp_errors"] += 1

        for serial, lanes in slot.records:
            self.fan_out(serial, lanes, data, error)

        if error or slot.stale or not self.keep_resident:
            self.slots[slot_number] = Slot()
        else:
            self.slots[slot_number] = Slot(state="resident", line=slot.line, data=bytes(data))
        self.advance()

    def invalidate(self):
        for number, slot in enumerate(self.slots):
            if slot.state == "resident":
                self.slots[number] = Slot()
            elif slot.state == "pending":
                slot.stale = True

    # FAN-OUT, TILE WRITES AND FENCES

    def fan_out(self, serial, lanes, data, error):
        group = self.in_flight[serial]
        request = group.request
        for lane in range(LANES):
            if not lanes >> lane & 1:
                continue
            address = lane_address(request.base, request.offsets[lane])
            value = convert(request.format, element(data, byte_in_line(address), request.format))
            group.writes.setdefault(request.dest[lane], set()).add(value)
            group.outstanding -= 1
        group.error |= error
        if group.outstanding == 0:
            self.fence(group)

    def fence(self, group):
        for word, values in group.writes.items():
            candidates = set(values)
            candidates |= group.shader_values.get(word, set())
            for other in group.racing.get(word, ()):
                candidates |= self.landed.get((other, word), set())
            self.tile[word] = candidates
            self.landed[(group.serial, word)] = set(values)
        del self.in_flight[group.serial]
        del self.busy[group.request.group]
        self.fences.append((group.request.group, group.error))

    def shader_write(self, word, value):
        self.tile[word] = {value}
        for group in self.in_flight.values():
            if word in self.destinations(group.request):
                group.shader_values.setdefault(word, set()).add(value)


# TEST VECTORS

VECTOR_FILES = (
    ("convert_fp16.hex", FP16, 16),
    ("convert_unorm8.hex", UNORM8, 8),
    ("convert_snorm8.hex", SNORM8, 8),
)


def vector_text(format, input_bits):
    name = FORMAT_NAMES[format]
    lines = [f"// {{{name}[{input_bits - 1}:0], fp32[31:0]}} a line, every input in ascending order"]
    digits = input_bits // 4
    for value in range(1 << input_bits):
        lines.append(f"{value:0{digits}x}{convert(format, value):08x}")
    return "\n".join(lines) + "\n"


def write_vectors(directory):
    directory.mkdir(parents=True, exist_ok=True)
    for name, format, input_bits in VECTOR_FILES:
        (directory / name).write_text(vector_text(format, input_bits))
        print(f"wrote {directory / name}")


# SELF-TEST

KNOWN_CONVERSIONS = (
    (FP16, 0x3C00, 0x3F800000),
    (FP16, 0x0001, 0x33800000),
    (FP16, 0x03FF, 0x387FC000),
    (FP16, 0x0400, 0x38800000),
    (FP16, 0x7BFF, 0x477FE000),
    (FP16, 0x3555, 0x3EAAA000),
    (FP16, 0x7C00, 0x7F800000),
    (FP16, 0xFC00, 0xFF800000),
    (FP16, 0x8000, 0x80000000),
    (FP16, 0x7E00, 0x7FC00000),
    (FP16, 0x7C01, 0x7FC02000),
    (FP16, 0xFDFF, 0xFFFFE000),
    (UNORM8, 0x00, 0x00000000),
    (UNORM8, 0x01, 0x3B808081),
    (UNORM8, 0x80, 0x3F008081),
    (UNORM8, 0xFF, 0x3F800000),
    (SNORM8, 0x00, 0x00000000),
    (SNORM8, 0x01, 0x3C010204),
    (SNORM8, 0x7F, 0x3F800000),
    (SNORM8, 0xFF, 0xBC010204),
    (SNORM8, 0x81, 0xBF800000),
    (SNORM8, 0x80, 0xBF800000),
    (FP32, 0x7F800001, 0x7F800001),
)


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, wanted):
        self.checks += 1
        if got != wanted:
            self.failures += 1
            print(f"FAIL {name}: got {got!r}, expected {wanted!r}")


def line_memory(line):
    return bytes((line * 7 + index) & 0xFF for index in range(64))


def simple_request(group, lines, format=FP32, base=0, mask=0xFFFF):
    offsets = [lines[lane % len(lines)] * 64 + 4 * lane for lane in range(LANES)]
    return Request(base, offsets, mask, group, format, list(range(group * 16, group * 16 + 16)))


def test_conversions(test):
    for format, source, result in KNOWN_CONVERSIONS:
        test.expect(f"{FORMAT_NAMES[format]} {source:#x}", f"{convert(format, source):#010x}",
                    f"{result:#010x}")

    # Every non-NaN FP16 value against the host's own exact widening
    mismatches = []
    for half in range(1 << 16):
        if half & 0x7C00 == 0x7C00 and half & 0x3FF:
            continue
        value = struct.unpack("<e", half.to_bytes(2, "little"))[0]
        if fp16_to_fp32(half) != struct.unpack("<I", struct.pack("<f", value))[0]:
            mismatches.append(hex(half))
    test.expect("fp16 against struct", mismatches[:4], [])

    # Each UNORM8 result is the binary32 nearest to x / 255
    mismatches = []
    for byte in range(256):
        bits = unorm8_to_fp32(byte)
        value = Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])
        neighbours = [Fraction(struct.unpack("<f", struct.pack("<I", bits + step))[0])
                      for step in (-1, 1) if 0 <= bits + step < 0x7F800000]
        exact = Fraction(byte, 255)
        if any(abs(other - exact) < abs(value - exact) for other in neighbours):
            mismatches.append(byte)
    test.expect("unorm8 nearest", mismatches[:4], [])

    # Bit repetition, the converter's method, against the exact rounding
    mismatches = [byte for byte in range(1, 255)
                  if unorm8_to_fp32(byte) != repeated_pattern_to_fp32(byte, 8)]
    test.expect("unorm8 by repetition", mismatches[:4], [])
    mismatches = [byte for byte in range(1, 127)
                  if snorm8_to_fp32(byte) != repeated_pattern_to_fp32(byte, 7)
                  or snorm8_to_fp32(256 - byte) != repeated_pattern_to_fp32(byte, 7) | 0x80000000]
    test.expect("snorm8 by repetition", mismatches[:4], [])


def repeated_pattern_to_fp32(numerator, period):
    """Round numerator / (2^period - 1) by repeating its bits, as the converter does."""
    bits = 0
    for _ in range(8):
        bits = bits << period | numerator
    width = 8 * period
    leading = bits.bit_length()
    exponent = leading - width - 1
    significand = bits >> (leading - 24)
    if bits >> (leading - 25) & 1:
        significand += 1
    return ((exponent + 127) << 23) | (significand - (1 << 23))


def test_addresses(test):
    test.expect("wrap", lane_address(0xFF_FFFF_FFC0, 0x80), 0x40)
    test.expect("line", line_of(0x12_3456_789A), 0x12_3456_789A >> 6)
    test.expect("byte", byte_in_line(0x12_3456_789A), 0x1A)

    offsets = [0x100 * (lane % 4) + lane for lane in range(LANES)]
    lines = unique_lines(0x40, offsets, 0xFFFF)
    test.expect("unique lines", [line for line, _ in lines], [1, 5, 9, 13])
    test.expect("lane masks", [lanes for _, lanes in lines], [0x1111, 0x2222, 0x4444, 0x8888])
    test.expect("masked lanes", unique_lines(0, offsets, 0x0003), [(0, 1), (4, 2)])

    data = bytes(range(64))
    test.expect("fp16 element", element(data, 0x13, FP16), 0x1312)
    test.expect("fp32 element", element(data, 0x3F, FP32), 0x3F3E3D3C)


def test_tile_map(test):
    locations = {tile_location(word) for word in range(TILE_WORDS)}
    test.expect("tile map is one to one", len(locations), TILE_WORDS)
    test.expect("tile word 0x123", tile_location(0x123), (1 ^ 2 ^ 2, 0x12, 1))
    banks = sorted(tile_location(16 * index)[0] for index in range(16))
    test.expect("stride 16 spreads banks", banks, sorted(list(range(8)) * 2))


def test_merge_table(test):
    # Sixteen lanes on one line make one read
    model = Gsp(line_memory)
    model.offer(simple_request(0, [5]))
    test.expect("one read", [line for _, line in model.reads], [5])
    model.respond(model.reads[0][0])
    test.expect("fence", model.fences, [(0, False)])
    test.expect("fill values", model.tile[0], {int.from_bytes(line_memory(5)[0:4], "little")})

    # Resident hit needs no read
    model.offer(simple_request(1, [5]))
    test.expect("resident hit", (len(model.reads), model.fences[-1]), (1, (1, False)))

    # Tag and set give back the line
    lines = list(range(0x2000)) + list(range((1 << LINE_BITS) - 0x2000, 1 << LINE_BITS))
    test.expect("tag and set", len({(tag_of(line), set_index(line)) for line in lines}), len(lines))

    # Lines L, L+32, L+64 and L+96 fall in four sets
    sets = {set_index(0x1000 + 32 * step) for step in range(4)}
    test.expect("2 KB pitch sets", len(sets), 4)

    # Twelve groups share a pending line and the 13th waits for the fill
    for keep, reads in ((True, 1), (False, 2)):
        model = Gsp(line_memory, keep_resident=keep)
        for group in range(13):
            model.offer(simple_request(group, [9]))
        test.expect(f"12 records keep={keep}", len(model.slots[set_index(9)].records), 12)
        model.respond(model.reads[0][0])
        test.expect(f"13th group keep={keep}", len(model.reads), reads)
        for number, _ in model.outstanding_reads():
            model.respond(number)
        test.expect(f"13 fences keep={keep}", len(model.fences), 13)

    # Error response fences with error and leaves nothing resident
    model = Gsp(line_memory)
    model.offer(simple_request(2, [7]))
    model.respond(model.reads[0][0], error=True)
    model.offer(simple_request(3, [7]))
    test.expect("error fence", model.fences, [(2, True)])
    test.expect("error line misses", len(model.reads), 2)

    # Invalidation drops resident lines and makes pending ones stale
    model = Gsp(line_memory)
    model.offer(simple_request(0, [3]))
    model.offer(simple_request(1, [4]))
    model.respond(model.reads[0][0])
    model.invalidate()
    model.offer(simple_request(2, [3, 4]))
    test.expect("invalidated reads", [line for _, line in model.reads], [3, 4, 3, 4])
    for number, _ in list(model.outstanding_reads()):
        model.respond(number)
    test.expect("invalidated fences", sorted(model.fences), [(0, False), (1, False), (2, False)])

    # Third line of a set replaces the least recently used way
    model = Gsp(line_memory)
    lines = [0x21, 0x42, 0x63]
    test.expect("one set", len({set_index(line) for line in lines}), 1)
    for group, line in enumerate(lines[:2]):
        model.offer(simple_request(group, [line]))
        model.respond(model.reads[-1][0])
    model.offer(simple_request(2, [lines[0]]))
    model.offer(simple_request(3, [lines[2]]))
    model.respond(model.reads[-1][0])
    model.offer(simple_request(4, [lines[0]]))
    model.offer(simple_request(5, [lines[1]]))
    test.expect("replacement", [line for _, line in model.reads], [0x21, 0x42, 0x63, 0x42])

    # Both ways pending stalls the issue and the requests behind it
    model = Gsp(line_memory)
    for group, line in enumerate(lines):
        model.offer(simple_request(group, [line]))
    test.expect("stall", len(model.reads), 2)
    model.respond(model.reads[0][0])
    test.expect("stall released", [line for _, line in model.reads], [0x21, 0x42, 0x63])

    # The 33rd miss waits for a read to return
    model = Gsp(line_memory)
    for group in range(11):
        model.offer(simple_request(group, [3 * group + 1, 3 * group + 2, 3 * group + 3]))
    test.expect("32 reads", len(model.reads), 32)
    model.respond(model.reads[0][0])
    test.expect("33rd read", len(model.reads), 33)

    # Busy group ID waits, and an empty mask fences at once
    model = Gsp(line_memory)
    model.offer(simple_request(6, [1]))
    model.offer(simple_request(6, [2]))
    model.offer(simple_request(7, [3], mask=0))
    test.expect("busy ID waits", (len(model.reads), model.fences), (1, []))
    model.respond(model.reads[0][0])
    test.expect("empty mask fence", model.fences, [(6, False), (7, False)])

    # Same destination in one group allows either lane
    model = Gsp(line_memory)
    request = simple_request(8, [1, 2])
    request.dest = [0] * LANES
    model.offer(request)
    for number, _ in list(model.outstanding_reads()):
        model.respond(number)
    test.expect("same destination", len(model.tile[0]), 16)


def selftest():
    test = SelfTest()
    test_conversions(test)
    test_addresses(test)
    test_tile_map(test)
    test_merge_table(test)
    print(f"{test.checks} checks, {test.failures} failed")
    return 1 if test.failures else 0


# COMMAND LINE


def main():
    parser = argparse.ArgumentParser(description="Organetto-GSP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the conversion vectors")
    vectors.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    commands.add_parser("selftest", help="check the model against known values")
    arguments = parser.parse_args()

    if arguments.command == "vectors":
        write_vectors(arguments.out)
        return 0
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
