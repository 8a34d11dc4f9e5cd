#!/usr/bin/env python3
"""Expected MBIST_STATUS fail bits and MBIST_FAIL word of March C- on faulty macros.

Faults are written as the fault model's plusargs, +fault<macro>=FAULT[/FAULT...],
for example +fault0=stuck1:100:5 or +fault2=rise_set:200:3:100:3.
"""

import argparse
import re
import sys

MACROS = 4
WORDS = 512
FULL = 0xFFFFFFFF

# March C-: order and operations, (is_read, value)
ELEMENTS = [
    ("up", [(False, 0)]),
    ("up", [(True, 0), (False, 1)]),
    ("up", [(True, 1), (False, 0)]),
    ("down", [(True, 0), (False, 1)]),
    ("down", [(True, 1), (False, 0)]),
    ("up", [(True, 0)]),
]

CELL_KINDS = {"stuck0", "stuck1", "no_rise", "no_fall"}
COUPLING_KINDS = {"rise_set", "rise_clear", "rise_flip", "fall_set", "fall_clear", "fall_flip"}
DECODER_KINDS = {"also_write", "write_other", "read_other"}
MAX_FAULTS = 4


class Fault:
    def __init__(self, text):
        kind, _, rest = text.partition(":")
        numbers = rest.split(":") if rest else []
        if kind in CELL_KINDS or kind in DECODER_KINDS:
            wanted = 2
        elif kind in COUPLING_KINDS:
            wanted = 4
        else:
            raise ValueError(f"unknown fault kind '{kind}'")
        if len(numbers) != wanted or not all(re.fullmatch(r"\d+", number) for number in numbers):
            raise ValueError(f"fault '{text}' needs {wanted} numbers")
        values = [int(number) for number in numbers]
        self.text = text
        self.kind = kind
        self.address = values[0]
        self.bit = 0
        self.other_address = 0
        self.other_bit = 0
        if kind in DECODER_KINDS:
            self.other_address = values[1]
        else:
            self.bit = values[1]
            if kind in COUPLING_KINDS:
                self.other_address, self.other_bit = values[2], values[3]
        if max(self.address, self.other_address) >= WORDS or max(self.bit, self.other_bit) > 31:
            raise ValueError(f"fault '{text}' is outside the array")


class Macro:
    """The array as the fault model holds it, zero at the start."""

    def __init__(self, faults):
        if len(faults) > MAX_FAULTS:
            raise ValueError(f"more than {MAX_FAULTS} faults on one macro")
        self.faults = faults
        self.memory = [0] * WORDS
        for address in range(WORDS):
            self.memory[address] = self.hold_stuck(address, 0)

    def hold_stuck(self, address, word):
        for fault in self.faults:
            if fault.address == address and fault.kind == "stuck0":
                word &= ~(1 << fault.bit) & FULL
            if fault.address == address and fault.kind == "stuck1":
                word |= 1 << fault.bit
        return word

    def write(self, address, data, mask=FULL):
        targets = [address]
        for fault in self.faults:
            if fault.address == address and fault.kind == "write_other":
                targets[0] = fault.other_address
        for fault in self.faults:
            if fault.address == address and fault.kind == "also_write":
                targets[1:] = [fault.other_address]

        triggered = []
        for target in targets:
            old = self.memory[target]
            new = (old & ~mask & FULL) | (data & mask)
            for fault in self.faults:
                if fault.address != target:
                    continue
                was = (old >> fault.bit) & 1
                if fault.kind == "no_rise" and not was:
                    new &= ~(1 << fault.bit) & FULL
                if fault.kind == "no_fall" and was:
                    new |= 1 << fault.bit
            new = self.hold_stuck(target, new)
            for fault in self.faults:
                if fault.address != target or fault.kind not in COUPLING_KINDS:
                    continue
                was, now = (old >> fault.bit) & 1, (new >> fault.bit) & 1
                if fault.kind.startswith("rise") and not was and now:
                    triggered.append(fault)
                if fault.kind.startswith("fall") and was and not now:
                    triggered.append(fault)
            self.memory[target] = new

        # the couplings, in the fault model's order
        for fault in self.faults:
            if fault not in triggered:
                continue
            victim = self.memory[fault.other_address]
            if fault.kind.endswith("set"):
                victim |= 1 << fault.other_bit
            elif fault.kind.endswith("clear"):
                victim &= ~(1 << fault.other_bit) & FULL
            else:
                victim ^= 1 << fault.other_bit
            self.memory[fault.other_address] = self.hold_stuck(fault.other_address, victim)

    def read(self, address):
        source = address
        for fault in self.faults:
            if fault.address == address and fault.kind == "read_other":
                source = fault.other_address
        return self.memory[source]


def data_bit(value, background, address):
    return value ^ (background & (((address >> 2) ^ address) & 1))


def march(macros):
    """Run March C- on all macros side by side. Returns (fail bits, fail word, first failure or None)."""
    fail_bits = 0
    first = None
    for background in (0, 1):
        for element, (order, operations) in enumerate(ELEMENTS):
            addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
            for address in addresses:
                for is_read, value in operations:
                    word = FULL if data_bit(value, background, address) else 0
                    for number, macro in enumerate(macros):
                        if not is_read:
                            macro.write(address, word)
                            continue
                        difference = macro.read(address) ^ word
                        if not difference:
                            continue
                        fail_bits |= 1 << number
                        if first is None:
                            low_bit = (difference & -difference).bit_length() - 1
                            first = dict(macro=number, address=address, element=element, background=background,
                                         bit=low_bit, multiple=int(difference & (difference - 1) != 0))
    return fail_bits, encode(first), first


def encode(first):
    if first is None:
        return 0
    return ((1 << 31) | (first["multiple"] << 21) | (first["bit"] << 16) | (first["background"] << 15)
            | (first["element"] << 12) | (first["macro"] << 9) | first["address"])


def decode(word):
    return dict(valid=word >> 31, macro=(word >> 9) & 3, address=word & 0x1FF, element=(word >> 12) & 7,
                background=(word >> 15) & 1, bit=(word >> 16) & 0x1F, multiple=(word >> 21) & 1)


def describe(word):
    if not word >> 31:
        return "no failure"
    fields = decode(word)
    return ("macro {macro} address {address} element {element} background {background} bit {bit}"
            " multiple {multiple}".format(**fields))


def parse_plusargs(plusargs):
    """{macro: [Fault]} from +fault<macro>=... arguments."""
    faults = {number: [] for number in range(MACROS)}
    for argument in plusargs:
        match = re.fullmatch(r"\+fault([0-3])=(.+)", argument)
        if not match:
            raise ValueError(f"not a fault plusarg: '{argument}'")
        number = int(match[1])
        if faults[number]:
            raise ValueError(f"macro {number} is given twice")
        faults[number] = [Fault(text) for text in match[2].split("/") if text]
    return faults


def predict(plusargs):
    faults = parse_plusargs(plusargs)
    macros = [Macro(faults[number]) for number in range(MACROS)]
    fail_bits, fail_word, _ = march(macros)
    return fail_bits, fail_word, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("plusargs", nargs="*", help="+fault<macro>=... as given to the simulation")
    arguments = parser.parse_args()
    try:
        fail_bits, fail_word, _ = predict(arguments.plusargs)
    except ValueError as error:
        print(f"predict: {error}", file=sys.stderr)
        return 2
    print(f"fail bits 0x{fail_bits:x}")
    print(f"fail word 0x{fail_word:08x}")
    print(f"first failure: {describe(fail_word)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
