import argparse
import math
import sys
from pathlib import Path

# filterbank taps per branch, as chosen for the design
TAPS = 3

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

HELD = 0
WAIT_START = 1
RUNNING = 2
DRAINING = 3
STATE_NAMES = ("HELD", "WAIT_START", "RUNNING", "DRAINING")

DELAY_MIN = 8
DELAY_MAX = 4088

# register map
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
FLAGS = 0x000C
SWAP_COUNT = 0x0010
SEG_CTRL = 0x0014
SNAP_CTRL = 0x0018
SEG_DELAY = 0x0020
SEG_DRATE = 0x0028
SEG_DACCEL = 0x0030
SEG_PHASE = 0x0038
SEG_PRATE = 0x0040
SEG_PACCEL = 0x0048
SEG_COUNT = 0x0050
SNAP_COUNT = 0x0060
SNAP_DELAY = 0x0068
SNAP_PHASE = 0x0070
PFB_COEF = 0x0400
TABLE0 = 0x0800
TABLE1 = 0x1000
TABLE_WORDS = 512

SEG_REGISTERS = (SEG_DELAY, SEG_DRATE, SEG_DACCEL, SEG_PHASE, SEG_PRATE, SEG_PACCEL, SEG_COUNT)

ID_VALUE = 0x43480100
FLAG_DELAY_CLAMP = 1
FLAG_SWAP_LATE = 2
SEG_ARM = 1
SEG_CANCEL = 2

# case operation kinds
OP_WRITE = 0x01
OP_WRITE_ERROR = 0x02
OP_READ = 0x03
OP_READ_ERROR = 0x04
OP_WAIT = 0x05
OP_SNAPSHOT = 0x06
OP_READ_ANY = 0x07
OP_WINDOW_START = 0x0A
OP_WINDOW_END = 0x0B
OP_END = 0x7F
OP_NONBLOCKING = 0x80
NO_COMPARE = 0xFFFFFFFF


class TimingError(Exception):
    """An observation whose outcome depends on bridge or drain latency."""


# rounding and limiting

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_away(value):
    # a rounded formula is evaluated in floating point, whose last bit can differ
    # between machines, so a value this close to a tie is refused rather than rounded
    magnitude = abs(value)
    whole = math.floor(magnitude)
    fraction = magnitude - whole
    if abs(fraction - 0.5) < 1e-9:
        raise ValueError(f"{value!r} lies too close to a rounding tie")
    if fraction > 0.5:
        whole += 1
    return whole if value >= 0 else -whole


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def clamp_delay(integer):
    return min(max(integer, DELAY_MIN), DELAY_MAX)


# rotator phasor

def _quarter_sine():
    return [round_away(127 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]


QUARTER_SINE = _quarter_sine()


def sine_value(i):
    i %= 1024
    if i <= 256:
        return QUARTER_SINE[i]
    if i <= 512:
        return QUARTER_SINE[512 - i]
    return -sine_value(i - 512)


SINE = [sine_value(i) for i in range(1024)]
PHASOR_REAL = [SINE[(256 - k) % 1024] for k in range(1024)]
PHASOR_IMAG = [-SINE[k] for k in range(1024)]


def rotate(xi, xq, k):
    c = PHASOR_REAL[k]
    s = PHASOR_IMAG[k]
    yi = sat(rne(xi * c - xq * s, 3), 8)
    yq = sat(rne(xi * s + xq * c, 3), 8)
    return yi, yq


# fft

TWIDDLE_REAL = [round_away(2047 * math.cos(2 * math.pi * e / 16)) for e in range(8)]
TWIDDLE_IMAG = [-round_away(2047 * math.sin(2 * math.pi * e / 16)) for e in range(8)]


def twiddle(x, e):
    xi, xq = x
    if e == 0:
        return x
    if e == 4:
        return xq, -xi
    wr = TWIDDLE_REAL[e]
    wi = TWIDDLE_IMAG[e]
    return rne(xi * wr - xq * wi, 11), rne(xi * wi + xq * wr, 11)


def check_width(values, width, where):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for vi, vq in values:
        if not (low <= vi <= high and low <= vq <= high):
            raise AssertionError(f"{where} leaves {width} bits: {vi}, {vq}")


def fft16(branches):
    check_width(branches, 13, "fft input")
    values = list(branches)
    for stage in range(1, 5):
        span = 16 >> stage
        result = [None] * 16
        for q in range(16):
            if q & span:
                continue
            ui, uq = values[q]
            wi, wq = values[q + span]
            result[q] = (rne(ui + wi, 1), rne(uq + wq, 1))
            difference = (rne(ui - wi, 1), rne(uq - wq, 1))
            result[q + span] = twiddle(difference, (q % span) << (stage - 1))
        check_width(result, 13, f"fft stage {stage}")
        values = result
    return [values[bitrev(k, 4)] for k in range(16)]


# filterbank

def filterbank(coefs, taps, rotated, frame_start, run_start):
    branches = []
    for b in range(16):
        acc_i = 0
        acc_q = 0
        for t in range(taps):
            n = frame_start - 16 * t + b
            if n < run_start:
                continue
            ri, rq = rotated[n - run_start]
            h = coefs[16 * t + b]
            acc_i += h * ri
            acc_q += h * rq
        branches.append((rne(acc_i, 6), rne(acc_q, 6)))
    check_width(branches, 12, "filterbank output")
    return branches


# fraction unit

def table_phasor(word):
    return signed(word, 12), signed(word >> 16, 12)


def fraction(x, word):
    xi, xq = x
    ti, tq = table_phasor(word)
    zi = sat(rne(xi * ti - xq * tq, 11), 8)
    zq = sat(rne(xi * tq + xq * ti, 11), 8)
    return zi, zq


def pack_lane(z):
    zi, zq = z
    return ((zq & 0xFF) << 8) | (zi & 0xFF)


def frame_beats(channels, tables, delay_bin):
    beats = []
    for j in range(8):
        channel = bitrev(j, 3)
        lanes = []
        for lane in range(2):
            word = tables[lane][channel * 64 + delay_bin]
            if word is None:
                raise AssertionError(f"table {lane} word {channel * 64 + delay_bin} read before it was written")
            lanes.append(pack_lane(fraction(channels[8 * lane + channel], word)))
        user = (0x10 if j == 0 else 0) | channel
        beats.append((user, (lanes[1] << 16) | lanes[0]))
    return beats


class Channelizer:
    def __init__(self, taps=TAPS, trace=False):
        if not 3 <= taps <= 6:
            raise ValueError("TAPS must lie in 3 to 6")
        self.taps = taps
        self.keep_trace = trace
        self.tables = [[None] * TABLE_WORDS, [None] * TABLE_WORDS]
        self.beats = []
        self.states = []
        self.trace = []
        self.swaps = []
        self.reset()

    def reset(self):
        self.count = 0
        self.state = HELD
        self.run = 0
        self.segment = [0] * len(SEG_REGISTERS)
        self.armed = False
        self.flags = 0
        self.swap_count = 0
        self.snap = (0, HELD, 0, 0)
        self.coefs = [0] * (16 * self.taps)
        self.d = 0
        self.d1 = 0
        self.d2 = 0
        self.p = 0
        self.p1 = 0
        self.p2 = 0
        self.run_start = None
        self.samples = []
        self.rotated = []
        self.frame_shift = DELAY_MIN
        self.frame_bin = 0

    # register port

    def write(self, address, data):
        address &= 0x1FFC
        data &= MASK32
        if address == CONTROL:
            self._control(data & 1)
            return True
        if address == FLAGS:
            self.flags &= ~data
            return True
        if address == SEG_CTRL:
            if data & SEG_CANCEL:
                self.armed = False
            elif data & SEG_ARM:
                self.armed = True
            return True
        if address == SNAP_CTRL:
            if data & 1:
                self._snapshot()
            return True
        if SEG_DELAY <= address < SEG_COUNT + 8:
            if self.armed:
                return False
            index = (address - SEG_DELAY) >> 3
            value = self.segment[index]
            if address & 4:
                value = (value & MASK32) | ((data & 0xFFFF) << 32)
            else:
                value = (value & ~MASK32) | data
            if SEG_REGISTERS[index] == SEG_COUNT:
                value &= ~0xF
            self.segment[index] = value
            return True
        if PFB_COEF <= address < PFB_COEF + 4 * len(self.coefs):
            if self._table_state() != HELD:
                return False
            self.coefs[(address - PFB_COEF) >> 2] = signed(data, 8)
            return True
        table = self._table_address(address)
        if table is not None:
            if self._table_state() != HELD:
                return False
            self.tables[table[0]][table[1]] = data
            return True
        return False

    def read(self, address):
        address &= 0x1FFC
        if address == ID:
            return True, ID_VALUE | self.taps
        if address == CONTROL:
            return True, self.run
        if address == STATUS:
            if self.state == DRAINING:
                raise TimingError("STATUS read while draining")
            return True, self.state | (int(self.armed) << 2)
        if address == FLAGS:
            return True, self.flags
        if address == SWAP_COUNT:
            return True, self.swap_count & MASK32
        if address in (SEG_CTRL, SNAP_CTRL):
            return True, 0
        if SEG_DELAY <= address < SEG_COUNT + 8:
            value = self.segment[(address - SEG_DELAY) >> 3]
            return True, (value >> 32) & 0xFFFF if address & 4 else value & MASK32
        if SNAP_COUNT <= address < SNAP_PHASE + 8:
            count, state, delay, phase = self.snap
            index = (address - SNAP_COUNT) >> 3
            value = (count, delay, phase)[index]
            if not address & 4:
                return True, value & MASK32
            high = (value >> 32) & 0xFFFF
            if index == 0:
                high |= state << 16
            return True, high
        if PFB_COEF <= address < PFB_COEF + 4 * len(self.coefs):
            return True, self.coefs[(address - PFB_COEF) >> 2] & 0xFF
        table = self._table_address(address)
        if table is not None:
            if self._table_state() != HELD:
                return False, 0
            word = self.tables[table[0]][table[1]]
            if word is None:
                raise AssertionError(f"table {table[0]} word {table[1]} read before it was written")
            return True, word
        return False, 0

    def wait_state(self, state):
        if self.state == DRAINING:
            self.state = WAIT_START if self.run else HELD
        if self.state != state:
            raise AssertionError(f"waiting for {STATE_NAMES[state]} in {STATE_NAMES[self.state]}")

    def _table_address(self, address):
        for table, base in enumerate((TABLE0, TABLE1)):
            if base <= address < base + 4 * TABLE_WORDS:
                return table, (address - base) >> 2
        return None

    def _table_state(self):
        if self.state == DRAINING:
            raise TimingError("table or coefficient access while draining")
        return self.state

    def _control(self, run):
        self.run = run
        if run:
            if self.state == HELD:
                self.state = WAIT_START
        elif self.state == WAIT_START:
            self.state = HELD
        elif self.state == RUNNING:
            # the unfinished frame stays in the history and is never emitted
            self.state = DRAINING

    def _swap_due(self, n):
        return n % 16 == 0 and self.armed and n >= self.segment[6]

    def _snapshot(self):
        if self.state == DRAINING:
            raise TimingError("snapshot while draining")
        delay = self.d >> 44
        phase = self.p >> 32
        if self.state == RUNNING and self._swap_due(self.count):
            delay = self.segment[0]
            phase = self.segment[3]
        self.snap = (self.count, self.state, delay, phase)

    # stream

    def cycle(self, valid, data=0):
        """One stream cycle. Returns 'swap', 'accept' or None."""
        if not valid:
            return None
        n = self.count
        self.count = (n + 2) & MASK48
        if self.state == DRAINING:
            if self.run and self._swap_due(n):
                raise TimingError("run start while the drain may still be under way")
            return None
        event = "accept"
        if self.state in (WAIT_START, RUNNING) and self._swap_due(n):
            self._swap(n)
            event = "swap"
            if self.state == WAIT_START:
                self.state = RUNNING
                self.run_start = n
                self.samples = []
                self.rotated = []
        if self.state != RUNNING:
            return None
        self._accept(n, data & 0xFFFF)
        return event

    def _swap(self, n):
        delay, drate, daccel, phase, prate, paccel, count = self.segment
        self.d = delay << 44
        self.d1 = signed(signed(drate, 48) << 24, 72)
        self.d2 = signed(daccel, 48)
        self.p = phase << 32
        self.p1 = signed(signed(prate, 48) << 24, 72)
        self.p2 = signed(paccel, 48)
        late = n > count
        if late:
            self.flags |= FLAG_SWAP_LATE
        self.armed = False
        self.swap_count += 1
        self.swaps.append((n, tuple(self.segment), late))

    def _accept(self, n, data):
        self.states.append((n, self.d >> 44, self.p >> 32))
        if self.keep_trace:
            self.trace.append((n, self.d, self.d1, self.p, self.p1))

        # per-frame integer delay and bin
        if n % 16 == 0:
            integer = self.d >> 80
            self.frame_shift = clamp_delay(integer)
            self.frame_bin = (self.d >> 74) & 63
            if integer != self.frame_shift:
                self.flags |= FLAG_DELAY_CLAMP

        # delay buffer and rotator
        self.samples.append(data & 0xFF)
        self.samples.append(data >> 8)
        phases = (self.p >> 32, ((self.p + self.p1) % (1 << 80)) >> 32)
        for offset in range(2):
            position = n + offset - self.frame_shift
            sample = 0
            if position >= self.run_start:
                sample = self.samples[position - self.run_start]
            xi = signed(sample, 4)
            xq = signed(sample >> 4, 4)
            self.rotated.append(rotate(xi, xq, phases[offset] >> 38))

        # model step
        self.d = (self.d + 2 * self.d1 + self.d2) % (1 << 92)
        self.d1 = signed(self.d1 + 2 * self.d2, 72)
        self.p = (self.p + 2 * self.p1 + self.p2) % (1 << 80)
        self.p1 = signed(self.p1 + 2 * self.p2, 72)

        if n % 16 == 14:
            frame_start = n - 14
            branches = filterbank(self.coefs, self.taps, self.rotated, frame_start, self.run_start)
            self.beats.extend(frame_beats(fft16(branches), self.tables, self.frame_bin))


# case operations

def perform(model, kind, address, data):
    """Apply one case operation; return what the testbench would observe."""
    base = kind & 0x7F
    if base in (OP_WRITE, OP_WRITE_ERROR):
        return model.write(address, data), None
    if base in (OP_READ, OP_READ_ERROR, OP_READ_ANY):
        return model.read(address)
    if base == OP_WAIT:
        model.wait_state(data & 3)
        return True, None
    if base == OP_SNAPSHOT:
        model.write(SNAP_CTRL, 1)
        values = [model.read(SNAP_COUNT + 4 * i)[1] for i in range(6)]
        count = values[0] | ((values[1] & 0xFFFF) << 32)
        state = (values[1] >> 16) & 3
        delay = values[2] | (values[3] << 32)
        phase = values[4] | (values[5] << 32)
        return True, (count, state, delay, phase)
    if base in (OP_WINDOW_START, OP_WINDOW_END, OP_END):
        return True, None
    raise ValueError(f"unknown operation kind {kind:02x}")


# case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    stim = read_hex(folder / "stim.hex")
    ops = read_hex(folder / "ops.hex")
    expect = read_hex(folder / "expect.hex")
    states = read_hex(folder / "states.hex")
    if stim[-1] != 0x3FFFF or expect[-1] != 0x80_0000_0000 or states[-1] != (1 << 144) - 1:
        raise AssertionError(f"{folder}: a file lacks its sentinel")
    lines = [(value >> 16 & 1, value & 0xFFFF) for value in stim[:-1]]
    operations = [(value >> 64, (value >> 56) & 0xFF, (value >> 32) & 0xFFFF, value & MASK32) for value in ops]
    beats = [(value >> 32 & 0x1F, value & MASK32) for value in expect[:-1]]
    pairs = [(value >> 96, (value >> 48) & MASK48, value & MASK48) for value in states[:-1]]
    return lines, operations, beats, pairs


def replay(folder, taps):
    """Replay a case through the model as the testbench would; return a list of faults."""
    lines, operations, beats, pairs = read_case(folder)
    by_count = {n: (delay, phase) for n, delay, phase in pairs}
    model = Channelizer(taps)
    faults = []
    index = 0
    ended = False
    for line in range(len(lines) + 1):
        while index < len(operations) and operations[index][0] <= line and not ended:
            at, kind, address, data = operations[index]
            base = kind & 0x7F
            ok, value = perform(model, kind, address, data)
            where = f"op {index} (kind {kind:02x}, address {address:04x}, cycle {at})"
            if base in (OP_WRITE, OP_READ, OP_READ_ANY) and not ok:
                faults.append(f"{where}: SLVERR")
            if base in (OP_WRITE_ERROR, OP_READ_ERROR) and ok:
                faults.append(f"{where}: OKAY")
            if base == OP_READ and value != data:
                faults.append(f"{where}: read {value:08x}")
            if base == OP_SNAPSHOT:
                count, state, delay, phase = value
                if state == RUNNING:
                    if by_count.get(count) != (delay, phase):
                        faults.append(f"{where}: snapshot at count {count} differs from the states")
                elif data != NO_COMPARE and count & MASK32 != data:
                    faults.append(f"{where}: snapshot count {count}")
            if base == OP_END:
                ended = True
            index += 1
        if line < len(lines):
            model.cycle(*lines[line])
    if not ended or index != len(operations):
        faults.append("the operations do not end with one end of case after the stream")
    for name, produced, expected in (("beat", model.beats, beats), ("state", model.states, pairs)):
        if produced != expected:
            differing = [i for i, (a, b) in enumerate(zip(produced, expected)) if a != b]
            first = differing[0] if differing else min(len(produced), len(expected))
            faults.append(f"{name} {first} differs ({len(produced)} from the model, {len(expected)} expected)")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Replay channelizer cases through the reference model.")
    parser.add_argument("cases", nargs="+", help="case folders")
    parser.add_argument("--taps", type=int, default=TAPS)
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        faults = replay(folder, arguments.taps)
        for fault in faults[:20]:
            print(f"{folder}: {fault}")
        print(f"{folder}: {'mismatch' if faults else 'match'}")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
