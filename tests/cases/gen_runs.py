#!/usr/bin/env python3
import argparse
import random

SLOTS = 7
EMPTY, RESPONSE, COMPRESSED, FIRST, SECOND = 0, 1, 2, 3, 4
RUN_EXCESS = 45
HALF_EXCESS = 3
MASK51 = (1 << 51) - 1


class Meter:
    """Runs and half-flits of one slice against the arrival bound, as the testbench counts them."""

    def __init__(self):
        self.open = False
        self.request = False
        self.response = False
        self.age = 0
        self.count = [0, 0]
        self.level = [0, 0]
        self.floor = [0, 0]
        self.peak = [0, 0]

    def copy(self):
        twin = Meter()
        twin.__dict__ = {k: (list(v) if isinstance(v, list) else v) for k, v in self.__dict__.items()}
        return twin

    def add(self, kinds):
        self.count[1] += 1
        if self.open:
            self.age += 1
        for j in range(1, SLOTS + 1):
            kind = kinds[j - 1]
            if kind == EMPTY or (kind == SECOND and j > 1 and kinds[j - 2] == FIRST):
                continue
            request = kind != RESPONSE
            pair = kind == FIRST and j < SLOTS and kinds[j] == SECOND
            reach = self.age == 0 or (self.age == 1 and (j == 1 or (j == 2 and not pair)))
            if not self.open or not reach or (self.request if request else self.response):
                self.count[0] += 1
                self.open = True
                self.request = False
                self.response = False
                self.age = 0
            if request:
                self.request = True
            else:
                self.response = True

    def step(self):
        over = False
        for i, (weight, limit) in enumerate(((1, RUN_EXCESS), (2, 2 * HALF_EXCESS))):
            self.level[i] += weight * self.count[i] - 1
            self.count[i] = 0
            self.floor[i] = min(self.floor[i], self.level[i])
            excess = self.level[i] - self.floor[i]
            self.peak[i] = max(self.peak[i], excess)
            if excess > limit:
                over = True
        return not over

    def excess(self, i):
        return self.level[i] - self.floor[i]


class Case:
    def __init__(self, slice_index, seed):
        self.k = slice_index
        self.rng = random.Random(seed)
        self.cycles = []      # per cycle: dict(valid, hdr, last, data, verdict)
        self.flits = []       # open and closed flits: dict(halves, end)
        self.meter = Meter()
        self.base = {}
        self.pending_first = None
        self.verdict_at = {}  # cycle -> (good, flit)

    # slot contents

    def response(self):
        header = self.rng.getrandbits(48)
        return (RESPONSE, header, ('rsp', header))

    def compressed(self, stream):
        delta = self.rng.randint(-3000, 3000)
        line = (self.base[stream] + delta) & MASK51
        self.base[stream] = line
        offset = self.rng.getrandbits(6)
        opcode = self.rng.getrandbits(6)
        tag = self.rng.getrandbits(12)
        length = self.rng.getrandbits(6)
        attr = self.rng.getrandbits(7)
        word = (0 | ((delta & 0xFFFF) << 3) | (offset << 19) | (stream << 25) | (opcode << 33) | (tag << 39)
                | (length << 51) | (attr << 57))
        header = ((line << 6) | offset | (stream << 57) | (opcode << 65) | (tag << 71) | (length << 83)
                  | (attr << 89))
        return (COMPRESSED, word, ('req', header))

    def full(self, stream, line):
        self.base[stream] = line
        header = (line << 6) | self.rng.getrandbits(6) | (stream << 57) | (self.rng.getrandbits(31) << 65)
        first = header & ((1 << 64) - 1)
        second = (0 << 32) | (header >> 64)
        return [(FIRST, first, ('req', header)), (SECOND, second, None)]

    def half(self, slots):
        kinds = [s[0] for s in slots] + [EMPTY] * (SLOTS - len(slots))
        data = 0
        for j, kind in enumerate(kinds):
            data |= kind << (3 * j)
        data |= self.k << 21
        for j, slot in enumerate(slots):
            data |= slot[1] << (64 * (j + 1))
        headers = [s[2] for s in slots if s[2] is not None]
        return {'hdr': True, 'kinds': kinds, 'data': data, 'headers': headers}

    @staticmethod
    def payload():
        return {'hdr': False, 'kinds': None, 'data': 0, 'headers': []}

    # cycles

    def sketch(self, shape):
        """A half-flit with the kinds of shape ('r' response, 'c' compressed) and no headers drawn."""
        return self.half([(RESPONSE if kind == 'r' else COMPRESSED, 0, None) for kind in shape])

    def make(self, shape, streams):
        slots = []
        for j, kind in enumerate(shape):
            slots.append(self.response() if kind == 'r' else self.compressed(streams[j % 2]))
        return self.half(slots)

    def fits(self, plan):
        """Whether half-flits planned for the coming cycles (None for a cycle without one) keep the bound."""
        trial = self.meter.copy()
        for half in plan:
            if half is not None and half['hdr']:
                trial.add(half['kinds'])
            if not trial.step():
                return False
        return True

    def tick(self, half=None, last=False):
        cycle = len(self.cycles)
        entry = {'valid': half is not None, 'hdr': bool(half and half['hdr']), 'last': last,
                 'data': half['data'] if half else 0, 'verdict': None}
        if half is not None and half['hdr']:
            self.meter.add(half['kinds'])
        assert self.meter.step(), f'bound broken at cycle {cycle}'
        if half is not None:
            if not last:
                self.pending_first = half
            else:
                flit = {'halves': [self.pending_first, half], 'end': cycle}
                self.pending_first = None
                self.flits.append(flit)
                self.verdict_at[cycle + 4] = flit
        if cycle in self.verdict_at:
            flit = self.verdict_at.pop(cycle)
            entry['verdict'] = flit['good']
            entry['released'] = flit['halves'] if flit['good'] else []
        self.cycles.append(entry)
        return cycle

    def flit(self, first, second, good=True, gap_after=0):
        """One flit, halves back to back, then gap_after idle cycles."""
        first_cycle = self.tick(first, last=False)
        self.tick(second, last=True)
        self.flits[-1]['good'] = good
        self.flits[-1]['start'] = first_cycle
        for _ in range(gap_after):
            self.tick()

    def idle(self, count):
        for _ in range(count):
            self.tick()

    def replay(self, flits):
        """Resends flits with their original spacing, held until the whole replay fits."""
        plan = []
        for i, flit in enumerate(flits):
            if i > 0:
                gap = flit['start'] - flits[i - 1]['end'] - 1
                plan += [None] * gap
            plan += [flit['halves'][0], flit['halves'][1]]
        waited = 0
        while not self.fits(plan):
            self.tick()
            waited += 1
        for i, flit in enumerate(flits):
            if i > 0:
                self.idle(flit['start'] - flits[i - 1]['end'] - 1)
            self.flit(flit['halves'][0], flit['halves'][1], good=True)
        return waited

    def drain(self, count):
        self.idle(count)
        assert not self.verdict_at

    def lines(self, comment):
        out = ['// ' + line for line in comment]
        for entry in self.cycles:
            if entry['verdict']:
                for half in entry['released']:
                    if not half['hdr']:
                        continue
                    for kind, header in half['headers']:
                        if kind == 'req':
                            out.append(f'{header:024x}_{self.k:02x}_02')
                        else:
                            out.append(f'{header:012x}_{self.k:02x}_03')
            flags = (int(entry['valid']) | int(entry['hdr']) << 1 | int(entry['last']) << 2
                     | int(entry['verdict'] is not None) << 3 | int(bool(entry['verdict'])) << 4)
            if entry['valid'] and entry['data']:
                out.append(f'{entry["data"]:x}_{flags:02x}_01')
            else:
                out.append(f'{flags:02x}_01' if flags else '01')
        return out


def build(args):
    case = Case(args.slice, args.seed)
    streams = [(args.slice << 6) | 9, (args.slice << 6) | 22]

    # phase 0: mirror way 0 of two streams, a bad flit and those behind it, and their replay
    lines = [case.rng.getrandbits(51) for _ in streams]
    case.flit(case.half(case.full(streams[0], lines[0]) + case.full(streams[1], lines[1])), case.payload(),
              gap_after=args.settle)
    bad = []
    for i in range(4):
        first = case.half([case.compressed(streams[i % 2]), case.response(), case.compressed(streams[(i + 1) % 2])])
        case.flit(first, case.payload(), good=False, gap_after=1)
        bad.append(case.flits[-1])
    # the compressed slots of a bad flit never reach the mirror, so the replay resends the same words
    case.idle(2)
    case.replay(bad)
    case.idle(args.settle)

    # phase A: half-flits of seven runs, one every two cycles, and shorter ones that take the runs excess to the
    # bound
    while True:
        options = [case.rng.choice(['rrrrrrr', 'ccccccc'])] + ['r' * n for n in range(6, 1, -1)]
        shape = next((option for option in options if case.fits([case.sketch(option), None])), None)
        if shape is None:
            break
        case.flit(case.make(shape, streams), case.payload())
        if case.meter.excess(0) >= RUN_EXCESS - 1:
            break

    # phase B: part-full half-flits of two runs, one every two cycles; the shape that follows keeps the runs of
    # two half-flits apart, so that each takes two decoder cycles
    start_b = len(case.cycles)
    follows = {'rr': ['rr'], 'cc': ['cc', 'crc'], 'crc': ['cc', 'crc']}
    last = 'cc'
    while len(case.cycles) - start_b < args.hold:
        shape = case.rng.choice(follows[last])
        if not case.fits([case.sketch(shape), None]):
            case.idle(1)
            continue
        case.flit(case.make(shape, streams), case.payload())
        last = shape

    # phase C: one run a half-flit, back to back, the last flits bad
    trial = case.meter.copy()
    count = 0
    shape = case.half([(COMPRESSED, 0, None), (RESPONSE, 0, None)]), case.half([(COMPRESSED, 0, None), (RESPONSE, 0, None)])
    while count < args.burst_max:
        ok = True
        for half in shape:
            trial.add(half['kinds'])
            ok = ok and trial.step()
        if not ok:
            break
        count += 1
    tail = []
    for f in range(count):
        first = case.half([case.compressed(streams[0]), case.response()])
        second = case.half([case.compressed(streams[1]), case.response()])
        good = f < count - args.bad_tail
        case.flit(first, second, good=good)
        if not good:
            tail.append(case.flits[-1])
    case.idle(2)

    # phase D: go-back-N replay of the bad tail, with its original spacing
    if tail:
        case.replay(tail)
    case.drain(80)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slice', type=int, default=2)
    parser.add_argument('--seed', type=int, default=23)
    parser.add_argument('--settle', type=int, default=60)
    parser.add_argument('--hold', type=int, default=70)
    parser.add_argument('--burst-max', type=int, default=8)
    parser.add_argument('--bad-tail', type=int, default=2)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    case = build(args)
    comment = [
        'generated by python3 tests/cases/gen_runs.py -o tests/cases/store_bound_runs.hex, do not edit',
        'store_bound case: one line per cycle at dl_rx_*, or a header that the verdict of that cycle releases',
        'cycle line: 512-bit dl_rx_data _ flags (bit 0 valid, 1 header, 2 last, 3 verdict valid, 4 verdict good) _ 01',
        'header line: header _ slice _ 02 (request, 96 bits) or 03 (response, 48 bits)',
        f'slice {args.slice} at the arrival bound: full addresses on two streams, then a bad flit and the three behind it,',
        'replayed with their original spacing; half-flits of up to seven runs, one every two cycles, until the runs are 45',
        f'beyond the decoder\'s rate; part-full half-flits of two runs, one every two cycles, for {args.hold} cycles; part-full',
        f'half-flits of one run, back to back, up to the half-flit bound, the last {args.bad_tail} flits bad and replayed with',
        'their original spacing once they fit',
    ]
    text = case.lines(comment)
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(text) + '\n')
    print(f'{len(case.cycles)} cycles, {sum(1 for c in case.cycles if c["hdr"])} header half-flits, '
          f'peaks {case.meter.peak[0]} runs {case.meter.peak[1] / 2} half-flits')


if __name__ == '__main__':
    main()
