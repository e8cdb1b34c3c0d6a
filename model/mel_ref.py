#!/usr/bin/env python3
"""Reference model of the Melaleuca-TLP header packing and address compression.

The rules follow the interface document, sections Headers and slots and
Address compression. Run with --cases DIR to write the compression vectors
that the testbench replays.
"""

import argparse
import os
import random
import sys

LINE_BITS = 51
LINE_MASK = (1 << LINE_BITS) - 1
DELTA_MIN = -32768
DELTA_MAX = 32767
STREAMS_PER_SLICE = 64
SLOTS = 7

KIND_EMPTY = 0
KIND_RESPONSE = 1
KIND_COMPRESSED = 2
KIND_FULL_FIRST = 3
KIND_FULL_SECOND = 4

OP_REQUEST = 0x01
OP_COMPRESS = 0x02
OP_END = 0xFF

CASE_WAYS = range(2, 7)


class ProtocolError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


class Request:
    def __init__(self, addr, stream, opcode=0, tag=0, length=0, attr=0):
        self.addr = addr & ((1 << 57) - 1)
        self.stream = stream & 0xFF
        self.opcode = opcode & 0x3F
        self.tag = tag & 0xFFF
        self.length = length & 0x3F
        self.attr = attr & 0x7F

    @property
    def line(self):
        return self.addr >> 6

    def pack(self):
        return (self.addr
                | self.stream << 57
                | self.opcode << 65
                | self.tag << 71
                | self.length << 83
                | self.attr << 89)

    @classmethod
    def unpack(cls, word):
        return cls(field(word, 0, 57), field(word, 57, 8), field(word, 65, 6),
                   field(word, 71, 12), field(word, 83, 6), field(word, 89, 7))

    @classmethod
    def from_line(cls, line, offset, stream, rng):
        return cls((line & LINE_MASK) << 6 | (offset & 0x3F), stream,
                   rng.getrandbits(6), rng.getrandbits(12), rng.getrandbits(6),
                   rng.getrandbits(7))


class Response:
    def __init__(self, stream, tag=0, status=0, opcode=0, other=0):
        self.stream = stream & 0xFF
        self.tag = tag & 0xFFF
        self.status = status & 0xF
        self.opcode = opcode & 0x3F
        self.other = other & 0x3FFFF

    def pack(self):
        return (self.stream
                | self.tag << 8
                | self.status << 20
                | self.opcode << 24
                | self.other << 30)

    @classmethod
    def unpack(cls, word):
        return cls(field(word, 0, 8), field(word, 8, 12), field(word, 20, 4),
                   field(word, 24, 6), field(word, 30, 18))


def line_delta(line, base):
    """(line - base) mod 2**51, read as a signed 51-bit number."""
    return sign_extend(line - base, LINE_BITS)


def compressed_slot(req, way, delta):
    return (way
            | (delta & 0xFFFF) << 3
            | (req.addr & 0x3F) << 19
            | req.stream << 25
            | req.opcode << 33
            | req.tag << 39
            | req.length << 51
            | req.attr << 57)


def full_slots(req, way):
    word = req.pack()
    return [(KIND_FULL_FIRST, word & ((1 << 64) - 1)),
            (KIND_FULL_SECOND, word >> 64 | way << 32)]


def response_slot(rsp):
    return [(KIND_RESPONSE, rsp.pack())]


class WayCache:
    """Bases of one side of one slice, indexed by stream[5:0]."""

    def __init__(self, ways):
        if not 2 <= ways <= 6:
            raise ValueError("ways must be 2 to 6")
        self.ways = ways
        self.reset()

    def reset(self):
        self.base = [[0] * self.ways for _ in range(STREAMS_PER_SLICE)]
        self.valid = [[False] * self.ways for _ in range(STREAMS_PER_SLICE)]

    def update(self, stream, way, line):
        self.base[stream & 0x3F][way] = line & LINE_MASK
        self.valid[stream & 0x3F][way] = True


class SenderCache(WayCache):
    def __init__(self, ways=4):
        super().__init__(ways)
        self.compress = True

    def reset(self):
        super().reset()
        self.pointer = [0] * STREAMS_PER_SLICE
        self.compress = True

    def lookup(self, req):
        index = req.stream & 0x3F
        for way in range(self.ways):
            if not self.valid[index][way]:
                continue
            delta = line_delta(req.line, self.base[index][way])
            if DELTA_MIN <= delta <= DELTA_MAX:
                return way, delta
        return None, None

    def encode(self, req):
        """Slots of one request, as (kind, word) pairs, with the base update."""
        index = req.stream & 0x3F
        way, delta = self.lookup(req)
        if self.compress and way is not None:
            slots = [(KIND_COMPRESSED, compressed_slot(req, way, delta))]
        else:
            way = self.pointer[index]
            self.pointer[index] = (way + 1) % self.ways
            slots = full_slots(req, way)
        self.update(req.stream, way, req.line)
        return slots


class ReceiverMirror(WayCache):
    def decode(self, kind, word, second=None):
        """Header of one slot (or full-address pair), with the mirror update."""
        if kind == KIND_RESPONSE:
            return Response.unpack(word)
        if kind == KIND_COMPRESSED:
            way = field(word, 0, 3)
            delta = sign_extend(field(word, 3, 16), 16)
            stream = field(word, 25, 8)
            index = stream & 0x3F
            if way >= self.ways or not self.valid[index][way]:
                raise ProtocolError("compressed slot names an invalid way")
            line = (self.base[index][way] + delta) & LINE_MASK
            self.update(stream, way, line)
            addr = line << 6 | field(word, 19, 6)
            return Request(addr, stream, field(word, 33, 6), field(word, 39, 12),
                           field(word, 51, 6), field(word, 57, 7))
        if kind == KIND_FULL_FIRST:
            if second is None or second[0] != KIND_FULL_SECOND:
                raise ProtocolError("full-address pair split")
            upper = second[1]
            way = field(upper, 32, 3)
            if way >= self.ways:
                raise ProtocolError("full-address slot names an invalid way")
            req = Request.unpack(word | field(upper, 0, 32) << 64)
            self.update(req.stream, way, req.line)
            return req
        if kind == KIND_FULL_SECOND:
            raise ProtocolError("full-address pair split")
        raise ProtocolError("reserved slot kind %d" % kind)

    def decode_half_flit(self, slots):
        headers = []
        errors = 0
        position = 0
        while position < len(slots):
            kind, word = slots[position]
            if kind == KIND_EMPTY:
                break
            second = slots[position + 1] if position + 1 < len(slots) else None
            try:
                headers.append(self.decode(kind, word, second))
            except ProtocolError:
                errors += 1
            position += 2 if kind == KIND_FULL_FIRST and second and second[0] == KIND_FULL_SECOND else 1
        return headers, errors


def pack_half_flit(slice_index, slots):
    if len(slots) > SLOTS:
        raise ValueError("a half-flit holds seven slots")
    control = (slice_index & 3) << 21
    data = 0
    for position, (kind, word) in enumerate(slots):
        control |= kind << 3 * position
        data |= word << 64 * (position + 1)
    return data | control


def unpack_half_flit(word):
    control = field(word, 0, 64)
    slots = [(field(control, 3 * j, 3), field(word, 64 * (j + 1), 64)) for j in range(SLOTS)]
    return field(control, 21, 2), slots


def fill_half_flits(slots):
    """Slots in order into half-flits, keeping each full-address pair together."""
    flits = []
    current = []
    position = 0
    while position < len(slots):
        group = slots[position:position + 2] if slots[position][0] == KIND_FULL_FIRST else slots[position:position + 1]
        if len(current) + len(group) > SLOTS:
            flits.append(current)
            current = []
        current.extend(group)
        position += len(group)
    if current:
        flits.append(current)
    return flits


# compression vectors

def stream_of(slice_index, index):
    return (slice_index << 6 | index) & 0xFF


class CaseWriter:
    def __init__(self, ways, seed):
        self.ways = ways
        self.rng = random.Random(seed)
        self.caches = [SenderCache(ways) for _ in range(4)]
        self.lines = []

    def request(self, slice_index, stream, line, gap=1, offset=None):
        if offset is None:
            offset = self.rng.getrandbits(6)
        req = Request.from_line(line, offset, stream, self.rng)
        slots = self.caches[slice_index].encode(req)
        first = slots[0][1]
        second = slots[1][1] if len(slots) > 1 else 0
        self.lines.append((OP_REQUEST, slice_index, gap, slots[0][0], req.pack(), first, second))
        return slots

    def compress(self, slice_index, value):
        self.caches[slice_index].compress = bool(value)
        self.lines.append((OP_COMPRESS, slice_index, 1, 0, value & 1, 0, 0))

    def end(self):
        self.lines.append((OP_END, 0, 0, 0, 0, 0, 0))

    def text(self, command):
        out = ["// generated by %s, do not edit" % command,
               "// op slice gap kind header slot_first slot_second, one 288-bit word a line"]
        for op, slice_index, gap, kind, header, first, second in self.lines:
            word = (op << 280 | slice_index << 272 | gap << 256 | kind << 248
                    | header << 128 | first << 64 | second)
            out.append("%072x" % word)
        return "\n".join(out) + "\n"


def boundary_cases(writer):
    s = stream_of(0, 1)
    base = 0x123456789AB
    writer.request(0, s, base, gap=3)
    writer.request(0, s, base + DELTA_MAX, gap=3)
    top = base + DELTA_MAX
    writer.request(0, s, top + DELTA_MIN, gap=3)
    low = top + DELTA_MIN
    writer.request(0, s, low + DELTA_MAX + 1, gap=3)
    writer.request(0, s, low + DELTA_MIN - 1, gap=3)
    writer.request(0, s, low + DELTA_MIN - 1 + DELTA_MAX, gap=2)


def wrap_cases(writer):
    s = stream_of(0, 2)
    writer.request(0, s, LINE_MASK - 2, gap=2)
    writer.request(0, s, 4, gap=2)
    writer.request(0, s, LINE_MASK - 9, gap=2)
    writer.request(0, s, LINE_MASK - 9 + DELTA_MAX, gap=2)
    writer.request(0, s, (LINE_MASK - 9 + DELTA_MAX + 1 + DELTA_MAX) & LINE_MASK, gap=2)


def multiple_hit_cases(writer):
    s = stream_of(1, 3)
    start = 0x40000000
    for way in range(writer.ways):
        writer.request(1, s, start + 40000 * way, gap=2)
    writer.request(1, s, start + 20000, gap=2)
    writer.request(1, s, start + 60000, gap=2)
    writer.request(1, s, start + 40000 * (writer.ways - 1) + 1, gap=2)
    writer.request(1, s, start + 20000 - 1, gap=1)


def round_robin_cases(writer):
    s = stream_of(1, 4)
    start = 0x2000000000
    for count in range(2 * writer.ways + 1):
        writer.request(1, s, start + count * (1 << 24), gap=2)
        writer.request(1, s, start + count * (1 << 24) + 7, gap=1)


def compress_off_cases(writer):
    s = stream_of(2, 5)
    start = 0x3000000
    writer.request(2, s, start, gap=2)
    writer.compress(2, 0)
    for count in range(writer.ways + 2):
        writer.request(2, s, start + 10 * (count + 1), gap=1 + count % 3)
    writer.compress(2, 1)
    for count in range(writer.ways + 2):
        writer.request(2, s, start + 10 * count + 3, gap=1 + count % 2)


def back_to_back_cases(writer):
    first = stream_of(2, 6)
    second = stream_of(2, 7)
    line = 0x500000
    writer.request(2, first, line, gap=4)
    for distance in range(1, 5):
        line += 100
        writer.request(2, first, line, gap=distance)
        line += DELTA_MAX
        writer.request(2, first, line, gap=distance)
        line += DELTA_MAX + 1
        writer.request(2, first, line, gap=distance)
    other = 0x7000000
    writer.request(2, second, other, gap=1)
    for count in range(8):
        writer.request(2, first, line + count * 3, gap=1)
        writer.request(2, second, other + count * 5 - 20, gap=1)


def shared_word_cases(writer):
    line = 0x9000000
    for count in range(12):
        top = count % 4
        stream = top << 6 | 5
        writer.request(3, stream, line + count * 11, gap=1 + count % 3)


def random_cases(writer):
    rng = writer.rng
    for slice_index in range(4):
        streams = [stream_of(slice_index, 40 + j) for j in range(3)]
        last = {s: rng.getrandbits(LINE_BITS) for s in streams}
        for _ in range(40):
            s = rng.choice(streams)
            pick = rng.random()
            if pick < 0.6:
                line = last[s] + rng.randint(-3000, 3000)
            elif pick < 0.8:
                line = last[s] + rng.choice([DELTA_MAX, DELTA_MIN, DELTA_MAX + 1, DELTA_MIN - 1])
            else:
                line = rng.getrandbits(LINE_BITS)
            line &= LINE_MASK
            last[s] = line
            writer.request(slice_index, s, line, gap=rng.randint(1, 4))


def carry_cases(writer):
    """Deltas that borrow from and carry into each bit of the upper line, bits 50:16."""
    rng = writer.rng
    upper_bits = LINE_BITS - 16
    for bit in range(upper_bits):
        slice_index = bit % 4
        s = stream_of(slice_index, 20)
        above = rng.getrandbits(upper_bits) << (bit + 1)
        lowest_set = (above | 1 << bit) & ((1 << upper_bits) - 1)
        base = lowest_set << 16 | rng.randint(0, 0x0FFF)
        writer.request(slice_index, s, base, gap=2)
        writer.request(slice_index, s, (base - 0x1000 - rng.randint(0, 0x6FFF)) & LINE_MASK, gap=2)
        trailing_ones = (above | (1 << bit) - 1) & ((1 << upper_bits) - 1)
        base = trailing_ones << 16 | 0xF000 + rng.randint(0, 0x0FFF)
        writer.request(slice_index, s, base, gap=2)
        writer.request(slice_index, s, (base + 0x1000 + rng.randint(0, 0x6FFF)) & LINE_MASK, gap=2)


def case_writer(ways):
    writer = CaseWriter(ways, seed=1000 + ways)
    boundary_cases(writer)
    wrap_cases(writer)
    multiple_hit_cases(writer)
    round_robin_cases(writer)
    compress_off_cases(writer)
    back_to_back_cases(writer)
    shared_word_cases(writer)
    random_cases(writer)
    carry_cases(writer)
    writer.end()
    return writer


def case_file_name(ways):
    return "compress_w%d.hex" % ways


def write_cases(folder, command):
    os.makedirs(folder, exist_ok=True)
    for ways in CASE_WAYS:
        with open(os.path.join(folder, case_file_name(ways)), "w") as handle:
            handle.write(case_writer(ways).text(command))


CASE_COMMAND = "python3 model/mel_ref.py --cases tests/cases"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", metavar="DIR", help="write the compression vectors into DIR")
    args = parser.parse_args(argv)
    if args.cases:
        write_cases(args.cases, CASE_COMMAND)
    else:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
