import argparse
import math
import random
import sys
import time
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import agrigento_model as ref

MASK32 = ref.MASK32
MASK48 = ref.MASK48

# a non-blocking operation is followed by this many stream cycles per bus transfer
# before the next operation, so that the bridge latency never moves a later one
TRANSFER_SPACING = 100
TRANSFERS = {
    ref.OP_WRITE: 1,
    ref.OP_READ: 1,
    ref.OP_READ_ANY: 1,
    ref.OP_SNAPSHOT: 7,
    ref.OP_WINDOW_START: 0,
    ref.OP_WINDOW_END: 0,
}

# register accesses that depend on a swap or a flag wait this many pairs after it,
# so that the pair has passed the model stage whatever the pipeline depth
PIPELINE_SPACING = 32

WINDOW_MINIMUM = 1000

RATE_MAX = (1 << 47) - 1
RATE_MIN = -(1 << 47)


# segment terms

def scaled(value, bits):
    return round(Fraction(value) * (1 << bits))


def segment(delay, drate=0, daccel=0, phase=0, prate=0, paccel=0):
    terms = (
        scaled(delay, 36),
        scaled(drate, 56),
        scaled(daccel, 80),
        scaled(phase, 48) & MASK48,
        scaled(prate, 56),
        scaled(paccel, 80),
    )
    check_segment(terms)
    return terms


def check_segment(terms):
    assert 0 <= terms[0] <= MASK48
    assert 0 <= terms[3] <= MASK48
    for value in (terms[1], terms[2], terms[4], terms[5]):
        assert -(1 << 47) <= value < (1 << 47), "term outside its register format"


def delay_value(terms, start, count):
    t = count - start
    value = (terms[0] << 44) + (terms[1] << 24) * t + terms[2] * (t * (t - 1) // 2)
    return (value % (1 << 92)) >> 44


def phase_value(terms, start, count):
    t = count - start
    value = (terms[3] << 32) + (terms[4] << 24) * t + terms[5] * (t * (t - 1) // 2)
    return (value % (1 << 80)) >> 32


def rate_value(term, acceleration, start, count):
    return ((term << 24) + acceleration * (count - start)) >> 24


def follow(terms, start, count, delay_step=0, drate=None, daccel=None, phase_step=0, prate=None, paccel=None):
    # next segment continues the current polynomial at its swap count, with new rates
    new = (
        delay_value(terms, start, count) + scaled(delay_step, 36),
        scaled(drate, 56) if drate is not None else rate_value(terms[1], terms[2], start, count),
        scaled(daccel, 80) if daccel is not None else terms[2],
        (phase_value(terms, start, count) + scaled(phase_step, 48)) & MASK48,
        scaled(prate, 56) if prate is not None else rate_value(terms[4], terms[5], start, count),
        scaled(paccel, 80) if paccel is not None else terms[5],
    )
    check_segment(new)
    return new


# stimulus

def clip4(value):
    return min(max(value, -8), 7)


class Source:
    def __init__(self, rng, frequency, amplitude, noise, uniform_share=0.0):
        self.rng = rng
        self.phase = 0
        self.step = scaled(frequency, 32) & MASK32
        self.amplitude = amplitude
        self.noise = noise
        self.uniform_share = uniform_share

    def sample(self):
        k = self.phase >> 22
        self.phase = (self.phase + self.step) & MASK32
        if self.rng.random() < self.uniform_share:
            return self.rng.getrandbits(8)
        tone_i = (self.amplitude * ref.PHASOR_REAL[k] * 2 + 127) // 254
        tone_q = (-self.amplitude * ref.PHASOR_IMAG[k] * 2 + 127) // 254
        xi = clip4(tone_i + self.rng.randint(-self.noise, self.noise) + self.rng.randint(-self.noise, self.noise))
        xq = clip4(tone_q + self.rng.randint(-self.noise, self.noise) + self.rng.randint(-self.noise, self.noise))
        return ((xq & 15) << 4) | (xi & 15)

    def pair(self):
        first = self.sample()
        return (self.sample() << 8) | first


def prototype(taps, peak):
    length = 16 * taps
    values = []
    for i in range(length):
        x = (i - (length - 1) / 2) / 16
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / length)
        values.append(math.sin(math.pi * x) / (math.pi * x) * window)
    scale = peak / max(values)
    return [ref.round_away(value * scale) for value in values]


def table_word(channel, delay_bin, calibration, amplitude, spare=0):
    frequency = Fraction(channel if channel < 8 else channel - 16, 16)
    turns = float(frequency * delay_bin / 64) + calibration[channel]
    ti = ref.round_away(amplitude * math.cos(2 * math.pi * turns))
    tq = ref.round_away(amplitude * math.sin(2 * math.pi * turns))
    return (spare & 0xF000F000) | ((tq & 0xFFF) << 16) | (ti & 0xFFF)


def table_address(channel, delay_bin):
    base = ref.TABLE0 if channel < 8 else ref.TABLE1
    return base + 4 * ((channel % 8) * 64 + delay_bin)


# case builder

class Case:
    def __init__(self, name, seed, taps):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.model = ref.Channelizer(taps, trace=True)
        self.lines = []
        self.events = []
        self.ops = []
        self.snapshots = []

    @property
    def cycle(self):
        return len(self.lines)

    @property
    def count(self):
        return self.model.count

    # stream

    def send(self, data):
        self.lines.append((1, data))
        self.events.append(self.model.cycle(1, data))

    def idle(self, length):
        for _ in range(length):
            self.lines.append((0, self.rng.getrandbits(16)))
            self.events.append(None)

    def stream(self, pairs, source, gaps=None):
        gaps = gaps or {}
        for index in range(pairs):
            if index in gaps:
                self.idle(gaps[index])
            self.send(source.pair())

    def stream_until(self, count, source, gaps=None):
        assert count >= self.count and count % 2 == 0
        self.stream((count - self.count) // 2, source, gaps)

    # register operations

    def op(self, kind, address=0, data=0):
        base = kind & 0x7F
        ok, value = ref.perform(self.model, kind, address, data)
        if base in (ref.OP_WRITE, ref.OP_READ, ref.OP_READ_ANY):
            assert ok, f"{self.name}: unexpected SLVERR at {address:04x}"
        if base in (ref.OP_WRITE_ERROR, ref.OP_READ_ERROR):
            assert not ok, f"{self.name}: unexpected OKAY at {address:04x}"
        if base == ref.OP_READ:
            data = value
        if base == ref.OP_READ_ERROR:
            data = 0
        if base == ref.OP_SNAPSHOT:
            count, state, delay, phase = value
            data = ref.NO_COMPARE if kind & ref.OP_NONBLOCKING else count & MASK32
            self.snapshots.append((len(self.ops), count, state, delay, phase))
        self.ops.append((self.cycle, kind, address, data))
        return value

    def write(self, address, data, blocking=True):
        self.op(ref.OP_WRITE | (0 if blocking else ref.OP_NONBLOCKING), address, data & MASK32)

    def write_error(self, address, data):
        self.op(ref.OP_WRITE_ERROR, address, data & MASK32)

    def read(self, address, expected=None, blocking=True):
        value = self.op(ref.OP_READ | (0 if blocking else ref.OP_NONBLOCKING), address)
        assert expected is None or value == expected, f"{self.name}: {address:04x} reads {value:08x}"
        return value

    def read_error(self, address):
        self.op(ref.OP_READ_ERROR, address)

    def wait(self, state):
        self.op(ref.OP_WAIT, 0, state)

    def snapshot(self, blocking=True):
        return self.op(ref.OP_SNAPSHOT | (0 if blocking else ref.OP_NONBLOCKING))

    def mark(self, kind):
        self.op(kind | ref.OP_NONBLOCKING)

    def load_segment(self, terms, count):
        for address, value in zip(ref.SEG_REGISTERS, terms + (count,)):
            value &= MASK48
            self.write(address, value & MASK32)
            self.write(address + 4, value >> 32)

    def arm(self, blocking=True):
        self.write(ref.SEG_CTRL, ref.SEG_ARM, blocking)

    def start(self):
        self.write(ref.CONTROL, 1)

    def hold(self):
        self.write(ref.CONTROL, 0)
        self.wait(ref.HELD)

    def status(self, state, armed=False):
        self.read(ref.STATUS, state | (int(armed) << 2))

    def load_coefs(self, coefs):
        for index, value in enumerate(coefs):
            self.write(ref.PFB_COEF + 4 * index, value & 0xFF)

    def end(self):
        self.op(ref.OP_END)

    # checks

    def swap_lines(self):
        return [line for line, event in enumerate(self.events) if event == "swap"]

    def check(self):
        ops = self.ops
        assert ops[-1][1] == ref.OP_END
        assert sum(op[1] == ref.OP_END for op in ops) == 1
        assert all(a[0] <= b[0] for a, b in zip(ops, ops[1:]))
        assert ops[-1][0] == len(self.lines)
        swaps = self.swap_lines()
        static = {ref.ID} | {address + half for address in ref.SEG_REGISTERS for half in (0, 4)}

        # spacing after non-blocking operations
        for index, (at, kind, address, data) in enumerate(ops):
            if not kind & ref.OP_NONBLOCKING:
                continue
            base = kind & 0x7F
            end = at + TRANSFER_SPACING * TRANSFERS[base]
            assert end <= len(self.lines)
            assert index + 1 == len(ops) or ops[index + 1][0] >= end, f"{self.name}: op {index} too close to the next"
            if base == ref.OP_WRITE:
                assert address == ref.SEG_CTRL and data == ref.SEG_ARM
                following = [line for line in swaps if line >= at]
                assert following and following[0] >= end, f"{self.name}: arm at {at} too close to its swap"
            if base in (ref.OP_READ, ref.OP_READ_ANY):
                assert address in static
            if base == ref.OP_SNAPSHOT:
                assert not [line for line in swaps if at <= line <= end], f"{self.name}: snapshot at {at} meets a swap"
                assert all(event == "accept" for valid, event in
                           zip((line[0] for line in self.lines[at:end]), self.events[at:end]) if valid)
                assert any(line[0] for line in self.lines[at:end])

        # gap-free window
        starts = [op[0] for op in ops if op[1] == ref.OP_WINDOW_START | ref.OP_NONBLOCKING]
        ends = [op[0] for op in ops if op[1] == ref.OP_WINDOW_END | ref.OP_NONBLOCKING]
        assert len(starts) == len(ends) <= 1
        for first, last in zip(starts, ends):
            assert last - first >= WINDOW_MINIMUM
            assert all(line[0] for line in self.lines[first:last])
            assert not [op for op in ops if first <= op[0] < last and not op[1] & ref.OP_NONBLOCKING]

        # snapshots during a run match the state of their count
        states = {n: (delay, phase) for n, delay, phase in self.model.states}
        for index, count, state, delay, phase in self.snapshots:
            if state == ref.RUNNING:
                assert states.get(count) == (delay, phase), f"{self.name}: snapshot {index} not in the states"

        self.check_polynomials()

    def check_polynomials(self):
        # every accumulator equals its segment's quadratic, evaluated exactly in integers
        swaps = self.model.swaps
        position = -1
        for n, d, d1, p, p1 in self.model.trace:
            while position + 1 < len(swaps) and swaps[position + 1][0] <= n:
                position += 1
            start, terms, _ = swaps[position]
            t = n - start
            delay, drate, daccel, phase, prate, paccel = (ref.signed(value, 48) for value in terms[:6])
            delay &= MASK48
            phase &= MASK48
            exact_d1 = (drate << 24) + daccel * t
            exact_p1 = (prate << 24) + paccel * t
            assert -(1 << 71) <= exact_d1 < (1 << 71) and -(1 << 71) <= exact_p1 < (1 << 71)
            assert d1 == exact_d1 and p1 == exact_p1
            assert d == ((delay << 44) + (drate << 24) * t + daccel * (t * (t - 1) // 2)) % (1 << 92)
            assert p == ((phase << 32) + (prate << 24) * t + paccel * (t * (t - 1) // 2)) % (1 << 80)

    # files

    def write_files(self, root):
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stim = [f"{(valid << 16) | data:05x}" for valid, data in self.lines] + ["3ffff"]
        ops = [f"{at:08x}{kind:02x}00{address:04x}{data:08x}" for at, kind, address, data in self.ops]
        expect = [f"{(user << 32) | data:010x}" for user, data in self.model.beats] + ["8000000000"]
        states = [f"{n:012x}{delay:012x}{phase:012x}" for n, delay, phase in self.model.states] + ["f" * 36]
        for name, lines in (("stim", stim), ("ops", ops), ("expect", expect), ("states", states)):
            (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")


def preload(case, coefs):
    case.read(ref.ID, ref.ID_VALUE | case.taps)
    case.status(ref.HELD)
    case.load_coefs(coefs)


def load_tables(case, bins, calibration, amplitude, spare_share=0.0):
    for delay_bin in bins:
        for channel in range(16):
            spare = case.rng.getrandbits(32) if case.rng.random() < spare_share else 0
            word = table_word(channel, delay_bin, calibration, amplitude, spare)
            case.write(table_address(channel, delay_bin), word)


def calibration_phases(rng):
    return [rng.random() for _ in range(16)]


# cases

def build_short(taps):
    case = Case("short", 3, taps)
    source = Source(case.rng, Fraction(5, 16) + Fraction(1, 97), amplitude=3, noise=1)
    preload(case, prototype(taps, 100))
    delay_bin = 23
    load_tables(case, [delay_bin], calibration_phases(case.rng), 1900)

    terms = segment(Fraction(24) + Fraction(delay_bin, 64) + Fraction(1, 200), phase=Fraction(3, 10), prate=Fraction(1, 1500))
    case.load_segment(terms, 64)
    case.arm()
    case.start()
    case.status(ref.WAIT_START, armed=True)
    case.stream_until(64, source)
    case.stream(300, source, gaps={100: 5, 211: 1})
    case.hold()
    case.end()
    assert {(state[1] >> 30) & 63 for state in case.model.states} == {delay_bin}
    return case


def build_hold(taps):
    case = Case("hold", 5, taps)
    rng = case.rng
    source = Source(rng, Fraction(-3, 16) + Fraction(1, 211), amplitude=3, noise=2)
    coefs = prototype(taps, 100)
    preload(case, coefs)
    bins = (rng.randrange(64), rng.randrange(64))
    load_tables(case, bins, calibration_phases(rng), 1900)

    positions = list(range(8))
    rng.shuffle(positions)
    exact_run = positions.index(0) + 1 if positions[-1] != 0 else 1
    for run, position in enumerate(positions):
        delay_bin = bins[run % 2]
        if run:
            # rewrite while held, with the stream stopped
            case.snapshot()
            case.status(ref.HELD)
            load_tables(case, [delay_bin], calibration_phases(rng), 1700 + 20 * run)
            for index in rng.sample(range(len(coefs)), 6):
                coefs[index] = max(-128, min(127, coefs[index] + rng.randint(-9, 9)))
                case.write(ref.PFB_COEF + 4 * index, coefs[index] & 0xFF)
            case.read(table_address(rng.randrange(16), delay_bin))
            case.read(ref.PFB_COEF + 4 * rng.randrange(len(coefs)), None)

            # traffic while held is counted only
            if run == exact_run:
                case.stream((-case.count % 16) // 2, source)
            else:
                case.stream(rng.randint(0, 30), source, gaps={0: rng.randint(1, 9)})

        integer = rng.randint(30, 250)
        terms = segment(
            Fraction(integer) + Fraction(2 * delay_bin + 1, 128),
            phase=Fraction(rng.randrange(1 << 20), 1 << 20),
            prate=Fraction(rng.randint(-1 << 10, 1 << 10), 1 << 20),
            paccel=Fraction(rng.randint(-1 << 10, 1 << 10), 1 << 50),
        )
        if run == exact_run:
            assert case.count % 16 == 0
            start = case.count
        else:
            start = -(-case.count // 16) * 16 + 16 * rng.randint(0, 3)
        case.load_segment(terms, start)
        case.arm()
        case.start()
        case.status(ref.WAIT_START, armed=True)
        if run == 0:
            case.write_error(table_address(3, delay_bin), 0)
            case.write_error(ref.PFB_COEF, 0)
        case.snapshot()
        case.stream_until(start, source)

        frames = rng.randint(30, 60)
        pairs = 8 * frames + position
        middle = rng.randrange(40, pairs - 40)
        gaps = {rng.randrange(pairs): rng.randint(1, 40) for _ in range(3)}
        case.stream(middle, source, gaps)
        if run in (0, 3):
            case.status(ref.RUNNING)
            case.write_error(ref.PFB_COEF + 4 * rng.randrange(len(coefs)), rng.getrandbits(8))
            case.read_error(table_address(rng.randrange(16), delay_bin))
            case.write_error(table_address(rng.randrange(16), delay_bin), rng.getrandbits(32))
            case.read(ref.PFB_COEF + 4 * rng.randrange(len(coefs)), None)
        case.stream(pairs - middle, source, {index - middle: length for index, length in gaps.items() if index >= middle})
        assert (case.count - start) // 2 % 8 == position
        case.hold()
    case.snapshot()
    case.read(ref.SWAP_COUNT, 8)
    case.read(ref.FLAGS, 0)
    case.end()
    return case


def build_segments(taps):
    case = Case("segments", 7, taps)
    rng = case.rng
    source = Source(rng, Fraction(2, 16) + Fraction(1, 512), amplitude=6, noise=1, uniform_share=0.15)
    preload(case, prototype(taps, 120))
    case.read(ref.CONTROL, 0)
    case.read(ref.FLAGS, 0)
    case.read(ref.SWAP_COUNT, 0)

    # reserved bits read as zero
    for address in ref.SEG_REGISTERS:
        case.write(address, MASK32)
        case.write(address + 4, MASK32)
        case.read(address, 0xFFFFFFF0 if address == ref.SEG_COUNT else MASK32)
        case.read(address + 4, 0xFFFF)

    load_tables(case, range(64), calibration_phases(rng), 1900, spare_share=0.2)
    for channel, delay_bin in ((0, 0), (9, 17), (15, 63)):
        case.read(table_address(channel, delay_bin))

    case.stream(64, source, gaps={20: 3})

    # delay at the lower bound
    a = segment(8, phase=Fraction(37, 100), prate=Fraction(1, 3000))
    case.load_segment(a, 512)
    case.arm()
    case.start()
    case.status(ref.WAIT_START, armed=True)
    case.snapshot()
    case.stream_until(1200, source, gaps={100: 12})
    case.read(ref.FLAGS, 0)

    # delay 7 is clamped
    b = segment(Fraction(15, 2), phase=Fraction(1, 8), prate=Fraction(-1, 2000))
    case.load_segment(b, 1536)
    case.arm()
    case.stream_until(1536 + 2 * PIPELINE_SPACING, source)

    # largest positive rates, integer step inside the segment's first frame
    c = segment(Fraction("100.98"), drate=Fraction(RATE_MAX, 1 << 56), phase=Fraction(5, 7), prate=Fraction(RATE_MAX, 1 << 56))
    case.load_segment(c, 2048)
    case.arm()
    case.stream_until(2200, source, gaps={30: 1})
    case.read(ref.FLAGS, ref.FLAG_DELAY_CLAMP)
    case.write(ref.FLAGS, ref.FLAG_DELAY_CLAMP)
    case.read(ref.FLAGS, 0)
    integers = {n: delay >> 36 for n, delay, _ in case.model.states}
    assert integers[2048] == 100 and integers[2048 + 12] == 101
    assert (delay_value(c, 2048, 2048) >> 30) & 63 == 62

    # largest negative rates, swap count written with its low bits set
    d = segment(Fraction(1801, 2), drate=Fraction(RATE_MIN, 1 << 56), phase=Fraction(1, 3), prate=Fraction(RATE_MIN, 1 << 56))
    case.load_segment(d, 4096 + 5)
    case.read(ref.SEG_COUNT, 4096)
    case.arm()
    case.stream_until(4096 + 2 * PIPELINE_SPACING, source, gaps={400: 25})

    # quadratic segment, snapshot just ahead of its swap
    e_start = 6144
    e = segment(Fraction("1234.567"), drate=Fraction(1, 100000), daccel=Fraction(RATE_MAX, 1 << 80),
                phase=Fraction(4, 5), prate=Fraction(3, 10000), paccel=Fraction(RATE_MIN, 1 << 80))
    case.load_segment(e, e_start)
    case.arm()
    case.stream_until(e_start, source, gaps={200: 7})
    case.snapshot()
    case.status(ref.RUNNING, armed=True)
    case.stream(2 * PIPELINE_SPACING, source)
    case.status(ref.RUNNING)
    case.stream_until(7000, source)

    # SEG writes while armed, second arm
    e_end = 14336
    f = segment(4088, phase=Fraction(1, 5), prate=Fraction(1, 900))
    case.load_segment(f, e_end)
    case.arm()
    case.write_error(ref.SEG_DELAY, 0x5A5A5A5A)
    case.write_error(ref.SEG_COUNT + 4, 1)
    case.write_error(ref.SEG_PACCEL + 4, 0x1234)
    case.read(ref.SEG_DELAY, f[0] & MASK32)
    case.read(ref.SEG_COUNT + 4, 0)
    case.read(ref.SEG_PACCEL + 4, 0)
    case.arm()
    case.status(ref.RUNNING, armed=True)
    case.stream_until(10000, source, gaps={1000: 60})
    case.snapshot()
    case.stream_until(e_end, source)
    last, delay, phase = case.model.states[-1]
    assert last == e_end - 2
    assert delay == delay_value(e, e_start, last) and phase == phase_value(e, e_start, last)
    linear = e[:2] + (0,) + e[3:5] + (0,)
    assert delay_value(linear, e_start, last) != delay
    assert phase_value(linear, e_start, last) >> 38 != phase >> 38

    # delay at the upper bound
    case.stream(2 * PIPELINE_SPACING, source)
    case.status(ref.RUNNING)
    case.read(ref.SWAP_COUNT, 6)
    case.read(ref.FLAGS, 0)

    # delay 4089 is clamped
    g = segment(Fraction("4089.25"), phase=Fraction(2, 3), prate=Fraction(-1, 700))
    case.load_segment(g, 15360)
    case.arm()
    case.stream_until(15360 + 512 + 6, source)

    # late swap
    h = segment(Fraction("2000.125"), drate=Fraction(-3, 10000), phase=Fraction(1, 9), prate=Fraction(1, 5000),
                paccel=Fraction(1, 1 << 36))
    case.load_segment(h, 15360 + 256)
    case.arm()
    case.stream(2 * PIPELINE_SPACING, source)
    late = case.model.swaps[-1]
    assert late[2] and late[0] == 15360 + 512 + 16
    case.read(ref.FLAGS, ref.FLAG_DELAY_CLAMP | ref.FLAG_SWAP_LATE)
    case.write(ref.FLAGS, ref.FLAG_DELAY_CLAMP | ref.FLAG_SWAP_LATE)
    case.read(ref.FLAGS, 0)
    case.status(ref.RUNNING)
    case.read(ref.SWAP_COUNT, 8)

    # cancel, and cancel winning over arm
    i = segment(Fraction("3000.75"), drate=Fraction(1, 20000), phase=Fraction(1, 4), prate=Fraction(-1, 4000))
    cancelled = -(-case.count // 16) * 16 + 1024
    case.load_segment(i, cancelled)
    case.arm()
    case.status(ref.RUNNING, armed=True)
    case.write(ref.SEG_CTRL, ref.SEG_CANCEL)
    case.status(ref.RUNNING)
    case.stream_until(cancelled + 256, source, gaps={50: 4})
    case.read(ref.SWAP_COUNT, 8)
    armed_count = case.count + 512
    case.write(ref.SEG_COUNT, armed_count & MASK32)
    case.write(ref.SEG_CTRL, ref.SEG_ARM | ref.SEG_CANCEL)
    case.status(ref.RUNNING)
    case.arm()
    case.status(ref.RUNNING, armed=True)
    case.stream_until(armed_count + 2 * PIPELINE_SPACING, source)
    case.status(ref.RUNNING)
    case.read(ref.SWAP_COUNT, 9)

    # low accumulator bits borrow into the snapshot's last bit
    # The segment's first two pairs run back to back and the snapshot follows them. Its
    # phase is then P0 - 6 * 2^-80, a borrow through p[32]. The delay's low 44 bits are
    # (2^25 + 1) / 3 - 2^25 after one pair and exactly 2 after two, so an error of a few
    # LSBs in d after the first pair moves D(n) after the second.
    borrow_start = -(-case.count // 16) * 16 + 32
    j = segment(Fraction(2345, 2), drate=Fraction(-1, 1 << 56), daccel=Fraction((1 << 25) + 1, 3 << 80),
                phase=Fraction(3, 8), paccel=Fraction(-1, 1 << 80))
    case.load_segment(j, borrow_start)
    case.arm()
    case.stream_until(borrow_start + 4, source)
    case.snapshot()
    case.stream(2 * PIPELINE_SPACING, source)
    trace = {n: (d, p) for n, d, _, p, _ in case.model.trace}
    assert trace[borrow_start + 4] == ((j[0] << 44) + 2, (j[3] << 32) - 6)
    case.read(ref.SWAP_COUNT, 10)
    case.stream(100, source)
    case.hold()
    case.snapshot()
    case.end()
    assert case.model.flags == 0
    return case


def build_workload(taps):
    case = Case("workload", 11, taps)
    rng = case.rng
    source = Source(rng, Fraction(53, 256), amplitude=3, noise=2)
    preload(case, prototype(taps, 100))
    load_tables(case, range(64), calibration_phases(rng), 1900)
    case.read(table_address(5, 40))
    case.read(ref.PFB_COEF + 4 * 30)
    case.stream(150, source, gaps={40: 17})

    swaps = [2048, 10752, 19456, 28160, 36864, 45568]
    finish = 52000 + 10
    window = (24000, 30000)
    plans = [
        dict(delay_step=Fraction("0.31"), drate=Fraction("-5.2e-4"), daccel=Fraction("-8.5e-11"), phase_step=Fraction("0.07"),
             prate=Fraction("-7.7e-4"), paccel=Fraction("9.3e-11")),
        dict(delay_step=Fraction("-0.12"), drate=Fraction("4.4e-4"), daccel=Fraction("3.9e-11"), phase_step=Fraction("-0.11"),
             prate=Fraction("1.13e-3"), paccel=Fraction("-2.7e-11")),
        dict(delay_step=Fraction("0.05"), drate=Fraction("-1.7e-4"), daccel=Fraction("1.07e-10"), phase_step=Fraction("0.25"),
             prate=Fraction("-1.41e-3"), paccel=Fraction("1.1e-10")),
        dict(delay_step=Fraction("0.44"), drate=Fraction("6.1e-4"), daccel=Fraction("-1.1e-10"), phase_step=Fraction("0.003"),
             prate=Fraction("2.9e-4"), paccel=Fraction("-6.6e-11")),
        dict(delay_step=Fraction("-0.27"), drate=Fraction("-3.3e-4"), daccel=Fraction("2.2e-11"), phase_step=Fraction("-0.31"),
             prate=Fraction("8.8e-4"), paccel=Fraction("4.4e-11")),
    ]
    terms = segment(Fraction("1480.3"), drate=Fraction("3.1e-4"), daccel=Fraction("6.5e-11"), phase=Fraction("0.21"),
                    prate=Fraction("4.3e-4"), paccel=Fraction("-5.1e-11"))

    # input gaps outside the gap-free window
    gaps = {}
    while len(gaps) < 14:
        count = 2 * rng.randrange(1100, finish // 2)
        if window[0] - 2000 <= count <= window[1] + 200 or any(abs(count - swap) < 200 for swap in swaps):
            continue
        gaps[count] = rng.choice((1, 2, 3, rng.randint(8, 60), rng.randint(100, 240)))

    def advance(count):
        if count <= case.count:
            return
        pending = {(n - case.count) // 2: length for n, length in gaps.items() if case.count <= n < count}
        case.stream_until(count, source, pending)

    # run start at a programmed count
    case.load_segment(terms, swaps[0])
    case.arm()
    case.status(ref.HELD, armed=True)
    case.start()
    case.snapshot()
    snapshots = {6000, 16000, 33000, 41000, 48000}
    for index, swap in enumerate(swaps):
        advance(swap + 2 * PIPELINE_SPACING)
        case.status(ref.RUNNING)
        case.read(ref.SWAP_COUNT, index + 1)
        if index + 1 == len(swaps):
            break
        following = follow(terms, swap, swaps[index + 1], **plans[index])
        terms = following
        case.load_segment(following, swaps[index + 1])
        if index + 1 == 3:
            advance(window[0])
            case.mark(ref.OP_WINDOW_START)
            case.stream(10, source)
            case.arm(blocking=False)
            case.stream(140, source)
            case.snapshot(blocking=False)
            case.stream(850, source)
            case.snapshot(blocking=False)
            advance(swaps[3] + 400)
            case.snapshot(blocking=False)
            advance(window[1])
            case.mark(ref.OP_WINDOW_END)
        elif index % 2:
            case.arm()
        else:
            advance(case.count + 2 * 200)
            case.arm(blocking=False)
            advance(case.count + 2 * TRANSFER_SPACING)
        for count in sorted(snapshots):
            if case.count < count < swaps[index + 1] - 1600:
                advance(count)
                case.snapshot(blocking=False)
                advance(count + 2 * 7 * TRANSFER_SPACING)
    advance(48000)
    case.snapshot(blocking=False)
    advance(finish)
    case.hold()
    case.snapshot()
    case.read(ref.SWAP_COUNT, len(swaps))
    case.read(ref.FLAGS, 0)
    case.end()
    return case


BUILDERS = {
    "workload": build_workload,
    "segments": build_segments,
    "hold": build_hold,
    "short": build_short,
}


def main():
    parser = argparse.ArgumentParser(description="Write the channelizer cases for the testbench.")
    parser.add_argument("--taps", type=int, default=ref.TAPS, help="filterbank taps per branch, as in the RTL package")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", help=f"cases to write, of {', '.join(BUILDERS)}; all by default")
    arguments = parser.parse_args()
    if not __debug__:
        parser.error("the case checks are assertions, so run without -O")
    arguments.cases = arguments.cases or list(BUILDERS)
    for name in arguments.cases:
        if name not in BUILDERS:
            parser.error(f"no case {name}")

    began = time.monotonic()
    for name in arguments.cases:
        case = BUILDERS[name](arguments.taps)
        case.check()
        case.write_files(arguments.output)
        print(f"{name}: {len(case.lines)} stream cycles, {len(case.ops)} operations, "
              f"{len(case.model.beats)} beats, {len(case.model.states)} pairs, {len(case.model.swaps)} swaps")
    print(f"{len(arguments.cases)} cases in {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
