import argparse
import importlib
import sys
import time
from fractions import Fraction
from pathlib import Path

BANK_WORDS = 512
BUFFER_SAMPLES = 8 * BANK_WORDS
FAR = BANK_WORDS // 2
FILL = 4200
NEAREST = 64
DELAY_BIN = 41
SEED = 23


def bank_words(position):
    # word address of each bank for the pair whose first sample is at position
    return (position >> 3) + ((position >> 2) & 1), position >> 3


def bank_of(sample):
    return (sample >> 2) & 1


class MemoryCase:
    def __init__(self, gen, taps):
        self.gen = gen
        self.ref = gen.ref
        self.case = gen.Case("segments", SEED, taps)
        self.rng = self.case.rng
        self.source = gen.Source(self.rng, Fraction(3, 16) + Fraction(1, 331), amplitude=6, noise=2, uniform_share=0.3)
        self.fraction = Fraction(2 * DELAY_BIN + 1, 128)
        self.runs = []
        self.far = [0, 0]
        self.both = 0

    # stream

    def stream(self, pairs, split_gaps=0):
        # some gaps fall between the two halves of a word, others ahead of a word
        case = self.case
        gaps = {}
        while len(gaps) < 2 * split_gaps:
            index = self.rng.randrange(8, pairs - 8)
            if (case.count + 2 * index) % 4 == 2 and not {index, index + 3} & set(gaps):
                gaps[index] = self.rng.randint(1, 12)
                gaps[index + 3] = self.rng.randint(1, 30)
        case.stream(pairs, self.source, gaps)

    def stream_until(self, count):
        self.case.stream_until(count, self.source)

    # runs and segments

    def terms(self, delay):
        return self.gen.segment(Fraction(delay) + self.fraction, phase=Fraction(self.rng.randrange(1 << 16), 1 << 16),
                                prate=Fraction(self.rng.randint(-1 << 12, 1 << 12), 1 << 24))

    def start_run(self, start, delay):
        case = self.case
        case.load_segment(self.terms(delay), start)
        case.arm()
        case.start()
        case.status(self.ref.WAIT_START, armed=True)
        self.stream_until(start)
        self.runs.append(start)

    def swap(self, start, delay):
        case = self.case
        case.load_segment(self.terms(delay), start)
        case.arm()
        case.status(self.ref.RUNNING, armed=True)
        self.stream_until(start + 2 * self.gen.PIPELINE_SPACING)
        case.status(self.ref.RUNNING)

    def frame_delay(self):
        return self.case.model.frame_shift

    def last_position(self):
        count = self.case.model.states[-1][0]
        return count - self.frame_delay()

    def sample(self, position):
        model = self.case.model
        return model.samples[position - model.run_start]

    def stale_samples(self, start, old_delay, delay, bank, pairs):
        # samples that a bank whose read is missed would take from its old word
        held = bank_words(start - 2 - old_delay)[bank]
        step = bank_words(start - delay)[bank] - held
        run_start = self.case.model.run_start
        wrong = 0
        for index in range(pairs):
            position = start + 2 * index - delay
            if bank_words(position)[bank] != held + step:
                break
            for sample in (position, position + 1):
                old = sample - 8 * step
                if bank_of(sample) != bank or sample >> 3 != held + step or min(sample, old) < run_start:
                    continue
                wrong += self.sample(sample) != self.sample(old)
        return wrong

    def far_step(self, start, banks):
        # The next frame's delay moves the named banks by exactly half the bank,
        # so that only the ninth address bit tells the new word from the held one.
        delay = self.frame_delay()
        held = bank_words(start - 2 - delay)
        found = []
        for new in range(NEAREST, self.ref.DELAY_MAX + 1):
            words = bank_words(start - new)
            far = tuple((word - old) % BANK_WORDS == FAR for word, old in zip(words, held))
            if far != banks:
                continue
            wrong = [self.stale_samples(start, delay, new, bank, 8) if banks[bank] else 0 for bank in range(2)]
            if all(wrong[bank] for bank in range(2) if banks[bank]):
                found.append((new, wrong))
        assert found, f"no delay at count {start} moves banks {banks} by {FAR} words"
        new, wrong = self.rng.choice(found)
        for bank in range(2):
            self.far[bank] += bool(wrong[bank])
        self.both += bool(self.stale_samples(start, delay, new, 1, 1))
        return new

    def far_steps(self, steps):
        patterns = [(True, False), (False, True), (True, True)]
        for index in range(steps):
            start = -(-self.case.count // 16) * 16 + 16 * self.rng.randint(6, 14)
            self.stream_until(start - 2 * self.rng.randint(2, 6))
            delay = self.far_step(start, patterns[index % len(patterns)])
            self.swap(start, delay)
            self.stream(self.rng.randint(20, 80), split_gaps=1)

    def restart_on_held_words(self, position):
        # the first pair of the next run reads the words that the banks still hold
        case = self.case
        held = [word % BANK_WORDS for word in bank_words(position)]
        start = -(-case.count // 16) * 16 + 64
        while not self.ref.DELAY_MIN <= (start - position) % BUFFER_SAMPLES <= self.ref.DELAY_MAX:
            start += 16
        delay = (start - position) % BUFFER_SAMPLES
        self.start_run(start, delay)
        assert [word % BANK_WORDS for word in bank_words(start - delay)] == held
        return start, delay

    def split_words(self):
        # gaps between the two halves of a word whose first half a later pair reads
        model = self.case.model
        ahead = model.resets[0][0] if model.resets else len(model.states)
        states = model.states[:ahead]
        accepted = [line for line, event in enumerate(self.case.events) if event][:ahead]
        read = set()
        for n, delay, _ in states:
            if n % 16 == 0:
                shift = self.ref.clamp_delay(delay >> 36)
            run_start = max(start for start in self.runs if start <= n)
            read.update(position for position in (n - shift, n - shift + 1) if position >= run_start)
        found = 0
        for index in range(1, len(states)):
            line = accepted[index]
            n = states[index][0]
            if n % 4 != 2 or self.case.lines[line - 1][0] or states[index - 1][0] != n - 2:
                continue
            first = self.case.lines[accepted[index - 1]][1]
            found += self.case.lines[line - 1][1] != first and n - 2 in read
        return found


def build(gen, taps):
    memory = MemoryCase(gen, taps)
    case = memory.case
    ref = gen.ref
    gen.preload(case, gen.prototype(taps, 120))
    gen.load_tables(case, [DELAY_BIN], gen.calibration_phases(memory.rng), 1900)
    memory.stream(40)

    # first run: fill the buffer, then delay steps of half the bank
    memory.start_run(256, 1000)
    memory.stream(FILL // 2, split_gaps=12)
    memory.far_steps(12)

    # second run starts on the words held from the first
    position = memory.last_position()
    case.hold()
    memory.stream(37)
    memory.restart_on_held_words(position)
    memory.stream(FILL // 2, split_gaps=8)
    memory.far_steps(6)

    # a core reset keeps the held words, and the third run starts on them
    position = memory.last_position()
    case.hold()
    case.core_reset()
    gen.preload(case, gen.prototype(taps, 120))
    _, delay = memory.restart_on_held_words(position)
    memory.stream(300 + delay // 2, split_gaps=4)
    case.hold()
    case.read(ref.FLAGS, 0)
    case.end()

    assert case.model.flags == 0 and len(memory.runs) == 3
    assert min(memory.far) >= 4 and memory.both >= 4, (memory.far, memory.both)
    assert memory.split_words() >= 4
    return case, memory


def main():
    parser = argparse.ArgumentParser(description="Write a delay-buffer case for the testbench's segments run.")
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
    case.write_files(arguments.output)
    print(f"{case.name}: {len(case.lines)} stream cycles, {len(case.ops)} operations, "
          f"{len(case.model.beats)} beats, {len(case.model.swaps)} swaps in {time.monotonic() - began:.1f} s")
    print(f"steps of {FAR} words that change a sample: even bank {memory.far[0]}, odd bank {memory.far[1]}; "
          f"steps of both banks that change an odd sample of their first pair: {memory.both}; "
          f"gaps inside a word: {memory.split_words()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
