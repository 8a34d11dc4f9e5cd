import argparse
import importlib
import sys
import time
from collections import Counter
from fractions import Fraction
from pathlib import Path

BANK_WORDS = 512
SEED = 61
FRACTION = Fraction(83, 128)
FILL = 4200
WALK_ORDER = 8
MINIMUM = 4
D1_FRAMES = (10, 14, 18, 22, 10, 13, 8)


def bank_words(position):
    # word address of each bank for the pair whose first sample is at position
    return ((position + 4) >> 3) % BANK_WORDS, (position >> 3) % BANK_WORDS


def de_bruijn(symbols):
    # every ordered pair of residues once, as one walk of symbols ** 2 + 1 delays
    digits = [0] * 3
    walk = []

    def extend(t, p):
        if t > 2:
            if 2 % p == 0:
                walk.extend(digits[1:p + 1])
            return
        digits[t] = digits[t - p]
        extend(t + 1, p)
        for symbol in range(digits[t - p] + 1, symbols):
            digits[t] = symbol
            extend(t + 1, t)

    extend(1, 1)
    return walk + walk[:1]


class BankRule:
    # one call per core cycle, with the pair that the block reads in it
    def __init__(self):
        self.read = [None, None]
        self.waiting = [None, None]
        self.age = [0, 0]
        self.run = [0, 0]
        self.waits = [Counter(), Counter()]
        self.through = [Counter(), Counter()]
        self.gap_writes = 0
        self.triples = [0, 0]

    def cycle(self, pair=None, force=False):
        for bank in range(2):
            due = None
            if pair is not None:
                n, delay = pair
                if n % 4 == 2 and (n >> 2) & 1 == bank:
                    assert self.waiting[bank] is None, f"bank {bank} loaded at count {n} while a word waits"
                    self.waiting[bank] = (n >> 3) % BANK_WORDS
                    self.age[bank] = 0
                address = bank_words(n - delay)[bank]
                if force or address != self.read[bank]:
                    due = address
                    self.read[bank] = address
            self.run[bank] = self.run[bank] + 1 if due is not None else 0
            self.triples[bank] += self.run[bank] == 3
            if self.waiting[bank] is None:
                continue
            if due is None or due == self.waiting[bank]:
                self.waits[bank][self.age[bank]] += 1
                if due is not None:
                    self.through[bank][self.age[bank]] += 1
                self.gap_writes += pair is None and self.age[bank] > 0
                self.waiting[bank] = None
            else:
                self.age[bank] += 1


class MemoryCase:
    def __init__(self, gen, taps):
        self.gen = gen
        self.ref = gen.ref
        self.case = gen.Case("segments", SEED, taps)
        self.rng = self.case.rng
        self.source = gen.Source(self.rng, Fraction(5, 16) + Fraction(1, 257), amplitude=6, noise=2, uniform_share=0.3)
        self.runs = []

    # stream

    def stream_to(self, count, gaps=None):
        gaps = gaps or {}
        while self.case.count < count:
            if self.case.count in gaps:
                self.case.idle(gaps[self.case.count])
            self.case.send(self.source.pair())

    # segments

    def terms(self, delay, drate=0):
        return self.gen.segment(delay, drate=drate,
                                phase=Fraction(self.rng.randrange(1 << 16), 1 << 16),
                                prate=Fraction(self.rng.randint(-1 << 12, 1 << 12), 1 << 24))

    def start_run(self, start, terms):
        case = self.case
        case.load_segment(terms, start)
        case.arm()
        case.start()
        case.status(self.ref.WAIT_START, armed=True)
        self.stream_to(start)
        self.runs.append(start)

    def arm_next_frame(self, delay):
        # only the delay and the swap count change, so four writes and the arm
        case = self.case
        start = -(-case.count // 16) * 16
        value = self.gen.scaled(delay + FRACTION, 36)
        case.write(self.ref.SEG_DELAY, value & self.gen.MASK32)
        case.write(self.ref.SEG_DELAY + 4, value >> 32)
        case.write(self.ref.SEG_COUNT, start & self.gen.MASK32)
        case.arm()
        return start

    def frame_delay(self):
        return self.case.model.frame_shift

    # walk of delays, one swap in every frame

    def magnitude(self, previous, residue, want):
        choices = [8 * k + residue for k in range(1, 6)]
        self.rng.shuffle(choices)
        for delay in choices:
            if want is None or want(transition(previous, delay)):
                return delay
        return choices[0]

    def walk(self, residues, gaps):
        longest = self.ref.DELAY_MAX
        for residue in residues[1:]:
            previous = self.frame_delay()

            # From residue 5 or 6 to 0, 1 or 2 the odd bank reads on both sides
            # of the frame start while its word waits, so these swaps are kept
            # free of gaps and sized for a wait of 3 or a write-through.
            special = previous % 8 in (5, 6) and residue in (0, 1, 2)
            if special and residue == 0:
                delay = self.ref.DELAY_MIN
            elif special:
                delay = self.magnitude(previous, residue, write_through if gaps else three_reads)
            elif self.rng.random() < 0.1:
                delay = longest - 8 + residue if residue else longest
            else:
                delay = self.magnitude(previous, residue, None)
            frame_gaps = {}
            if gaps and not special:
                frame_gaps = {offset: self.rng.randint(1, 3) for offset in (0, 4) if self.rng.random() < 0.5}
            self.swap_next_frame(delay, frame_gaps)

    def swap_next_frame(self, delay, gaps=None):
        start = self.arm_next_frame(delay)
        self.stream_to(start + 8, {start + offset: length for offset, length in (gaps or {}).items()})
        assert self.frame_delay() == delay

    # the rule over the whole case

    def replay(self):
        case = self.case
        rule = BankRule()
        # a blocking operation pauses the stream for at least one cycle
        blocking = Counter(at for at, kind, _, _ in case.ops if not kind & self.ref.OP_NONBLOCKING)
        states = iter(case.model.states)
        residues = Counter()
        delays = Counter()
        shift = None
        for line, (valid, _) in enumerate(case.lines):
            for _ in range(min(blocking[line], 1)):
                rule.cycle()
            if not (valid and case.events[line]):
                rule.cycle()
                continue
            n, delay, _ = next(states)
            if n % 16 == 0:
                shift = self.ref.clamp_delay(delay >> 36)
                residues[shift % 8] += 1
                delays[shift] += 1
            rule.cycle((n, shift), force=n in self.runs)
        return rule, residues, delays


def transition(old, new):
    rule = BankRule()
    for n in range(4096, 4096 + 64, 2):
        rule.cycle((n, old if n < 4096 + 32 else new))
    return rule


def three_reads(rule):
    return rule.waits[1][3] > 0


def write_through(rule):
    return sum(rule.through[1].values()) > 0


def build(gen, taps):
    memory = MemoryCase(gen, taps)
    case = memory.case
    ref = gen.ref
    gen.preload(case, gen.prototype(taps, 120))
    gen.load_tables(case, range(64), gen.calibration_phases(memory.rng), 1900)
    memory.stream_to(64)

    # ramp through every residue at the largest rate, filling the buffer
    ramp_gaps = {count: memory.rng.randint(1, 3) for count in range(272, 256 + FILL, 2) if memory.rng.random() < 1 / 24}
    memory.start_run(256, memory.terms(Fraction(8) + Fraction(127, 128), drate=Fraction(gen.RATE_MAX, 1 << 56)))
    memory.stream_to(256 + FILL, ramp_gaps)
    assert memory.frame_delay() >= 16

    # the longest delay, then swaps in consecutive frames
    start = -(-case.count // 16) * 16 + 16
    case.load_segment(memory.terms(ref.DELAY_MAX + FRACTION), start)
    case.arm()
    memory.stream_to(start + 128)

    # three reads of one bank around a swap, with waits of 1 to 3 and write-throughs
    for delay in D1_FRAMES:
        memory.swap_next_frame(delay)
    memory.stream_to(case.count + 64)

    residues = de_bruijn(WALK_ORDER)
    memory.walk(residues, gaps=False)
    memory.walk(residues[::-1], gaps=True)

    memory.stream_to(case.count + 32)
    case.hold()
    case.read(ref.FLAGS, 0)
    case.end()
    assert case.model.flags == 0 and len(memory.runs) == 1
    return case, memory


def main():
    parser = argparse.ArgumentParser(description="Write a single-port bank case for the testbench's segments run.")
    parser.add_argument("--source", required=True, help="sources tree whose model/ builds the case")
    parser.add_argument("--output", required=True, help="folder to take as +cases=; the case goes into its segments/")
    parser.add_argument("--taps", type=int, default=None, help="filterbank taps per branch; the model's by default")
    arguments = parser.parse_args()
    if not __debug__:
        parser.error("the case checks are assertions, so run without -O")

    sys.path.insert(0, str(Path(arguments.source).resolve() / "model"))
    gen = importlib.import_module("gen_cases")
    taps = arguments.taps or gen.ref.TAPS

    began = time.monotonic()
    case, memory = build(gen, taps)
    case.check()
    rule, residues, delays = memory.replay()
    waits = rule.waits[0] + rule.waits[1]
    through = rule.through[0] + rule.through[1]
    assert all(residues[residue] >= MINIMUM for residue in range(8)), residues
    assert delays[gen.ref.DELAY_MIN] >= MINIMUM and delays[gen.ref.DELAY_MAX] >= MINIMUM, delays
    assert all(waits[age] >= MINIMUM for age in (1, 2, 3)) and max(waits) == 3, waits
    assert sum(through.values()) >= MINIMUM and min(rule.triples) >= MINIMUM, (through, rule.triples)
    assert rule.gap_writes >= MINIMUM, rule.gap_writes
    case.write_files(arguments.output)

    print(f"{case.name}: {len(case.lines)} stream cycles, {len(case.ops)} operations, "
          f"{len(case.model.beats)} beats, {len(case.model.swaps)} swaps in {time.monotonic() - began:.1f} s")
    print("frames by delay modulo 8: " + ", ".join(f"{residue}: {residues[residue]}" for residue in range(8)))
    print(f"frames at delay {gen.ref.DELAY_MIN}: {delays[gen.ref.DELAY_MIN]}, "
          f"at {gen.ref.DELAY_MAX}: {delays[gen.ref.DELAY_MAX]}")
    for bank, name in enumerate(("even", "odd")):
        print(f"{name} bank by the rule: writes after a wait of " +
              ", ".join(f"{age}: {rule.waits[bank][age]}" for age in sorted(rule.waits[bank])) +
              f"; write-throughs {sum(rule.through[bank].values())}; reads on three pairs in a row {rule.triples[bank]}")
    print(f"waiting words written in an input gap: {rule.gap_writes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
