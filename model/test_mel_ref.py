import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mel_ref as ref

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def random_request(rng, slice_index, lines, streams=4):
    stream = ref.stream_of(slice_index, rng.randrange(streams))
    if rng.random() < 0.2:
        stream ^= rng.randrange(1, 4) << 6
    index = stream & 0x3F
    pick = rng.random()
    if index in lines and pick < 0.6:
        line = lines[index] + rng.randint(-40000, 40000)
    elif index in lines and pick < 0.8:
        line = lines[index] + rng.choice([ref.DELTA_MAX, ref.DELTA_MIN,
                                          ref.DELTA_MAX + 1, ref.DELTA_MIN - 1])
    else:
        line = rng.getrandbits(ref.LINE_BITS)
    line &= ref.LINE_MASK
    lines[index] = line
    return ref.Request.from_line(line, rng.getrandbits(6), stream, rng)


def random_response(rng):
    return ref.Response(rng.getrandbits(8), rng.getrandbits(12), rng.getrandbits(4),
                        rng.getrandbits(6), rng.getrandbits(18))


class HeaderFormat(unittest.TestCase):
    def test_request_fields(self):
        req = ref.Request(0x1ABCDEF0123456 << 1, 0xA5, 0x2B, 0xC3D, 0x15, 0x6E)
        word = req.pack()
        self.assertEqual(word & ((1 << 57) - 1), req.addr)
        self.assertEqual(word >> 57 & 0xFF, 0xA5)
        self.assertEqual(word >> 65 & 0x3F, 0x2B)
        self.assertEqual(word >> 71 & 0xFFF, 0xC3D)
        self.assertEqual(word >> 83 & 0x3F, 0x15)
        self.assertEqual(word >> 89, 0x6E)
        self.assertEqual(ref.Request.unpack(word).pack(), word)

    def test_response_fields(self):
        rsp = ref.Response(0x3C, 0xABC, 0x9, 0x21, 0x2FFFF)
        word = rsp.pack()
        self.assertEqual(word & 0xFF, 0x3C)
        self.assertEqual(word >> 8 & 0xFFF, 0xABC)
        self.assertEqual(word >> 20 & 0xF, 0x9)
        self.assertEqual(word >> 24 & 0x3F, 0x21)
        self.assertEqual(word >> 30, 0x2FFFF)
        self.assertLess(word, 1 << 48)

    def test_half_flit_layout(self):
        slots = [(ref.KIND_RESPONSE, 0x1111), (ref.KIND_COMPRESSED, 0x2222)]
        word = ref.pack_half_flit(2, slots)
        self.assertEqual(word & 0x7, ref.KIND_RESPONSE)
        self.assertEqual(word >> 3 & 0x7, ref.KIND_COMPRESSED)
        self.assertEqual(word >> 21 & 0x3, 2)
        self.assertEqual(word >> 23 & ((1 << 41) - 1), 0)
        self.assertEqual(word >> 64 & ((1 << 64) - 1), 0x1111)
        self.assertEqual(word >> 128 & ((1 << 64) - 1), 0x2222)
        index, back = ref.unpack_half_flit(word)
        self.assertEqual(index, 2)
        self.assertEqual(back[:2], slots)
        self.assertTrue(all(kind == 0 and value == 0 for kind, value in back[2:]))


class CompressionRule(unittest.TestCase):
    def request(self, line, stream=1):
        return ref.Request(line << 6 | 0x15, stream, 1, 2, 3, 4)

    def test_delta_limits(self):
        for delta, compressed in [(ref.DELTA_MAX, True), (ref.DELTA_MIN, True),
                                  (ref.DELTA_MAX + 1, False), (ref.DELTA_MIN - 1, False)]:
            cache = ref.SenderCache(4)
            cache.encode(self.request(1000000))
            slots = cache.encode(self.request(1000000 + delta))
            self.assertEqual(slots[0][0] == ref.KIND_COMPRESSED, compressed, delta)
            if compressed:
                self.assertEqual(slots[0][1] >> 3 & 0xFFFF, delta & 0xFFFF)

    def test_wrap_around(self):
        cache = ref.SenderCache(4)
        cache.encode(self.request(ref.LINE_MASK - 1))
        slots = cache.encode(self.request(3))
        self.assertEqual(slots[0][0], ref.KIND_COMPRESSED)
        self.assertEqual(slots[0][1] >> 3 & 0xFFFF, 5)

    def test_lowest_hit_wins(self):
        cache = ref.SenderCache(4)
        for way in range(4):
            cache.encode(self.request(100000 + 40000 * way))
        slots = cache.encode(self.request(160000))
        self.assertEqual(slots[0][0], ref.KIND_COMPRESSED)
        self.assertEqual(slots[0][1] & 7, 1)

    def test_round_robin_victims(self):
        for ways in ref.CASE_WAYS:
            cache = ref.SenderCache(ways)
            victims = []
            for count in range(2 * ways + 1):
                slots = cache.encode(self.request(count << 30))
                victims.append(slots[1][1] >> 32 & 7)
                cache.encode(self.request((count << 30) + 9))
            self.assertEqual(victims, [count % ways for count in range(2 * ways + 1)])

    def test_compress_off_still_updates(self):
        cache = ref.SenderCache(4)
        cache.encode(self.request(500))
        cache.compress = False
        slots = cache.encode(self.request(510))
        self.assertEqual(slots[0][0], ref.KIND_FULL_FIRST)
        self.assertEqual(slots[1][1] >> 32 & 7, 1)
        cache.compress = True
        slots = cache.encode(self.request(515))
        self.assertEqual(slots[0][0], ref.KIND_COMPRESSED)
        self.assertEqual(slots[0][1] & 7, 0)
        self.assertEqual(slots[0][1] >> 3 & 0xFFFF, 15)

    def test_shared_word(self):
        cache = ref.SenderCache(4)
        cache.encode(self.request(700, stream=0x05))
        slots = cache.encode(self.request(705, stream=0x85))
        self.assertEqual(slots[0][0], ref.KIND_COMPRESSED)


class RoundTrip(unittest.TestCase):
    def test_encode_then_decode(self):
        rng = random.Random(7)
        for ways in ref.CASE_WAYS:
            sender = ref.SenderCache(ways)
            mirror = ref.ReceiverMirror(ways)
            lines = {}
            sent = []
            slots = []
            for count in range(3000):
                if count % 500 == 250:
                    sender.compress = not sender.compress
                if rng.random() < 0.7:
                    header = random_request(rng, 1, lines)
                    slots += sender.encode(header)
                else:
                    header = random_response(rng)
                    slots += ref.response_slot(header)
                sent.append(header.pack())
            received = []
            for group in ref.fill_half_flits(slots):
                index, unpacked = ref.unpack_half_flit(ref.pack_half_flit(1, group))
                self.assertEqual(index, 1)
                headers, errors = mirror.decode_half_flit(unpacked)
                self.assertEqual(errors, 0)
                received += [header.pack() for header in headers]
            self.assertEqual(received, sent)
            self.assertEqual(mirror.base, sender.base)
            self.assertEqual(mirror.valid, sender.valid)

    def test_protocol_errors(self):
        mirror = ref.ReceiverMirror(4)
        req = ref.Request(0x40 << 6, 9)
        compressed = ref.compressed_slot(req, 0, 1)
        with self.assertRaises(ref.ProtocolError):
            mirror.decode(ref.KIND_COMPRESSED, compressed)
        with self.assertRaises(ref.ProtocolError):
            mirror.decode(ref.KIND_COMPRESSED, ref.compressed_slot(req, 5, 1))
        with self.assertRaises(ref.ProtocolError):
            mirror.decode(5, 0)
        first, second = ref.full_slots(req, 0)
        with self.assertRaises(ref.ProtocolError):
            mirror.decode(*first)
        with self.assertRaises(ref.ProtocolError):
            mirror.decode(*second)
        self.assertFalse(any(any(row) for row in mirror.valid))


class CaseFiles(unittest.TestCase):
    def lines(self, ways):
        return ref.case_writer(ways).lines

    def test_cases_cover_the_rule(self):
        for ways in ref.CASE_WAYS:
            deltas = set()
            kinds = set()
            ops = set()
            for op, _, gap, kind, _, first, _ in self.lines(ways):
                ops.add(op)
                kinds.add(kind)
                self.assertGreaterEqual(gap, 1 if op != ref.OP_END else 0)
                if kind == ref.KIND_COMPRESSED:
                    deltas.add(first >> 3 & 0xFFFF)
            self.assertIn(0x7FFF, deltas)
            self.assertIn(0x8000, deltas)
            self.assertEqual(ops, {ref.OP_REQUEST, ref.OP_COMPRESS, ref.OP_END})
            self.assertEqual(kinds - {0}, {ref.KIND_COMPRESSED, ref.KIND_FULL_FIRST})

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            ref.write_cases(folder, ref.CASE_COMMAND)
            for ways in ref.CASE_WAYS:
                name = ref.case_file_name(ways)
                with open(os.path.join(folder, name)) as fresh:
                    expected = fresh.read()
                with open(os.path.join(ROOT, "tests", "cases", name)) as stored:
                    self.assertEqual(stored.read(), expected, name)


if __name__ == "__main__":
    unittest.main()
