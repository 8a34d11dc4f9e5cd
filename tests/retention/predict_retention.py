#!/usr/bin/env python3
"""Expected result of the self-test on faulty macros, with the data-retention pause.

Takes the fault plusargs of tests/mbist/predict.py, retention faults among them
(+fault1=retain1:300:5:4000), and the bench's pause plusargs: +pause for a start
with the pause bit, +hold=H1:H2 for the cycles each pause lasts after its first
paused cycle, in which the resume is performed.
"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "mbist"))
import predict  # noqa: E402
from predict import ELEMENTS, FULL, MACROS, WORDS, describe, encode  # noqa: E402

RETENTION_KINDS = {"retain0", "retain1"}

# cycles of the test, with the start performed in cycle 0
FIRST_PAUSE = 513
ELEMENT_1_ACCESSES = 1024
AFTER_SECOND_RESUME = 8707
UNPAUSED_DONE = 10243
ACCESSES = 10240


class RetentionFault:
    def __init__(self, text):
        kind, _, rest = text.partition(":")
        numbers = rest.split(":") if rest else []
        if len(numbers) != 3 or not all(re.fullmatch(r"\d+", number) for number in numbers):
            raise ValueError(f"fault '{text}' needs 3 numbers")
        self.text = text
        self.kind = kind
        self.address, self.bit, self.cycles = (int(number) for number in numbers)
        self.value = 1 if kind == "retain1" else 0
        if self.address >= WORDS or self.bit > 31:
            raise ValueError(f"fault '{text}' is outside the array")


class Macro(predict.Macro):
    """predict.Macro with retention cells, each with the cycle of its last write."""

    def __init__(self, faults, retention):
        super().__init__(faults)
        if len(faults) + len(retention) > predict.MAX_FAULTS:
            raise ValueError(f"more than {predict.MAX_FAULTS} faults on one macro")
        self.retention = retention
        self.written = [None] * len(retention)

    def decay(self, cycle):
        for number, fault in enumerate(self.retention):
            last = self.written[number]
            if last is None or cycle - last > fault.cycles:
                word = self.memory[fault.address] & ~(1 << fault.bit) & FULL
                self.memory[fault.address] = word | (fault.value << fault.bit)

    def write_at(self, cycle, address, data):
        targets = [address]
        for fault in self.faults:
            if fault.address == address and fault.kind == "write_other":
                targets[0] = fault.other_address
        for fault in self.faults:
            if fault.address == address and fault.kind == "also_write":
                targets[1:] = [fault.other_address]
        self.write(address, data)
        for number, fault in enumerate(self.retention):
            if fault.address in targets:
                self.written[number] = cycle


def parse(plusargs):
    """({macro: [Fault]}, {macro: [RetentionFault]}, pause, (H1, H2)) from the plusargs."""
    faults = {number: [] for number in range(MACROS)}
    retention = {number: [] for number in range(MACROS)}
    pause = False
    hold = (0, 0)
    given = set()
    for argument in plusargs:
        if argument == "+pause":
            pause = True
            continue
        match = re.fullmatch(r"\+hold=(\d+):(\d+)", argument)
        if match:
            hold = (int(match[1]), int(match[2]))
            continue
        match = re.fullmatch(r"\+fault([0-3])=(.+)", argument)
        if not match:
            continue
        number = int(match[1])
        if number in given:
            raise ValueError(f"macro {number} is given twice")
        given.add(number)
        for text in (text for text in match[2].split("/") if text):
            if text.partition(":")[0] in RETENTION_KINDS:
                retention[number].append(RetentionFault(text))
            else:
                faults[number].append(predict.Fault(text))
    return faults, retention, pause, hold


def schedule(pause, hold):
    """The cycle of each access of the test, and the cycle from which done reads 1."""
    if not pause:
        return [index + 1 for index in range(ACCESSES)], UNPAUSED_DONE
    first_resume = FIRST_PAUSE + hold[0]
    second_resume = first_resume + ELEMENT_1_ACCESSES + 1 + hold[1]
    cycles = []
    for index in range(ACCESSES):
        if index < WORDS:
            cycles.append(index + 1)
        elif index < WORDS + ELEMENT_1_ACCESSES:
            cycles.append(first_resume + 1 + index - WORDS)
        else:
            cycles.append(second_resume + 1 + index - WORDS - ELEMENT_1_ACCESSES)
    return cycles, second_resume + AFTER_SECOND_RESUME


def march(macros, cycles):
    fail_bits = 0
    first = None
    index = 0
    for background in (0, 1):
        for element, (order, operations) in enumerate(ELEMENTS):
            addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
            for address in addresses:
                for is_read, value in operations:
                    cycle = cycles[index]
                    index += 1
                    word = FULL if predict.data_bit(value, background, address) else 0
                    for number, macro in enumerate(macros):
                        macro.decay(cycle)
                        if not is_read:
                            macro.write_at(cycle, address, word)
                            continue
                        difference = macro.read(address) ^ word
                        if not difference:
                            continue
                        fail_bits |= 1 << number
                        if first is None:
                            low_bit = (difference & -difference).bit_length() - 1
                            first = dict(macro=number, address=address, element=element, background=background,
                                         bit=low_bit, multiple=int(difference & (difference - 1) != 0))
    return fail_bits, encode(first)


def predict_case(plusargs):
    """(fail bits, fail word, done cycle) of one case."""
    faults, retention, pause, hold = parse(plusargs)
    macros = [Macro(faults[number], retention[number]) for number in range(MACROS)]
    cycles, done = schedule(pause, hold)
    fail_bits, fail_word = march(macros, cycles)
    return fail_bits, fail_word, done


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("plusargs", nargs="*", help="fault and pause plusargs as given to the simulation")
    arguments = parser.parse_args()
    try:
        fail_bits, fail_word, done = predict_case(arguments.plusargs)
    except ValueError as error:
        print(f"predict: {error}", file=sys.stderr)
        return 2
    print(f"fail bits 0x{fail_bits:x}")
    print(f"fail word 0x{fail_word:08x}")
    print(f"first failure: {describe(fail_word)}")
    print(f"done from cycle {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
