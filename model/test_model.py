import cmath
import math
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import agrigento_model as ref

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "segments", "hold", "short")


def running_model(terms, count=0, taps=ref.TAPS):
    model = ref.Channelizer(taps, trace=True)
    model.tables = [[0x0000_07FF] * ref.TABLE_WORDS for _ in range(2)]
    for address, value in zip(ref.SEG_REGISTERS, terms + (count,)):
        assert model.write(address, value & ref.MASK32)
        assert model.write(address + 4, (value >> 32) & 0xFFFF)
    model.write(ref.SEG_CTRL, ref.SEG_ARM)
    model.write(ref.CONTROL, 1)
    return model


class Rounding(unittest.TestCase):
    def test_half_to_even(self):
        cases = {(1, 1): 0, (3, 1): 2, (5, 1): 2, (7, 1): 4, (-1, 1): 0, (-3, 1): -2, (-5, 1): -2,
                 (-7, 1): -4, (12, 3): 2, (20, 3): 2, (21, 3): 3, (19, 3): 2, (-20, 3): -2, (-28, 3): -4,
                 (1024, 11): 0, (3072, 11): 2, (-1024, 11): 0, (-3072, 11): -2, (9, 0): 9}
        for (value, shift), expected in cases.items():
            self.assertEqual(ref.rne(value, shift), expected, (value, shift))

    def test_away_from_zero(self):
        self.assertEqual(ref.round_away(2.4), 2)
        self.assertEqual(ref.round_away(2.6), 3)
        self.assertEqual(ref.round_away(-2.6), -3)
        self.assertEqual(ref.round_away(-0.2), 0)
        for tie in (2.5, -0.5, 1447.5):
            with self.assertRaises(ValueError):
                ref.round_away(tie)

    def test_saturation(self):
        self.assertEqual(ref.sat(128, 8), 127)
        self.assertEqual(ref.sat(127, 8), 127)
        self.assertEqual(ref.sat(-128, 8), -128)
        self.assertEqual(ref.sat(-129, 8), -128)

    def test_constants(self):
        self.assertEqual([ref.SINE[i] for i in (0, 128, 256, 384, 512, 768, 1023)], [0, 90, 127, 90, 0, -127, -1])
        self.assertEqual(ref.TWIDDLE_REAL, [2047, 1891, 1447, 783, 0, -783, -1447, -1891])
        self.assertEqual(ref.TWIDDLE_IMAG, [0, -783, -1447, -1891, -2047, -1891, -1447, -783])

    def test_rotator(self):
        self.assertEqual(ref.rotate(1, 0, 0), (16, 0))
        self.assertEqual(ref.rotate(0, 1, 256), (16, 0))
        self.assertEqual(ref.rotate(-8, -8, 128), (-128, 0))
        self.assertEqual(ref.rotate(7, 7, 896), (0, 127))
        self.assertEqual(ref.rotate(3, -2, 0), (rne_check(3 * 127, 3), rne_check(-2 * 127, 3)))


def rne_check(value, shift):
    exact = Fraction(value, 1 << shift)
    low = math.floor(exact)
    if exact - low == Fraction(1, 2):
        return low + (low & 1)
    return round(exact)


class Clamp(unittest.TestCase):
    def test_bounds(self):
        self.assertEqual([ref.clamp_delay(i) for i in (0, 7, 8, 9, 4087, 4088, 4089, 4095)],
                         [8, 8, 8, 9, 4087, 4088, 4088, 4088])

    def test_flag(self):
        for integer, clamped in ((7, True), (8, False), (4088, False), (4089, True)):
            model = running_model(((integer << 36) | (1 << 35), 0, 0, 0, 0, 0))
            for _ in range(8):
                model.cycle(1, 0)
            self.assertEqual(model.frame_shift, ref.clamp_delay(integer))
            self.assertEqual(bool(model.flags & ref.FLAG_DELAY_CLAMP), clamped, integer)


class Polynomial(unittest.TestCase):
    def test_closed_form(self):
        terms = (
            (1234 << 36) | 0x1234_5678,
            (1 << 47) - 1,
            -(1 << 47),
            0x9ABC_DEF0_1234,
            -(1 << 47) + 3,
            (1 << 47) - 1,
        )
        start = 4096
        model = running_model(terms, start)
        for _ in range(start // 2):
            model.cycle(1, 0)
        for _ in range(6000):
            model.cycle(1, 0x1234)
        delay0, drate, daccel, phase0, prate, paccel = terms
        for n, d, p in model.states:
            t = n - start
            delay = Fraction(delay0, 1 << 36) + Fraction(drate, 1 << 56) * t + Fraction(daccel, 1 << 80) * t * (t - 1) / 2
            phase = Fraction(phase0, 1 << 48) + Fraction(prate, 1 << 56) * t + Fraction(paccel, 1 << 80) * t * (t - 1) / 2
            self.assertEqual(d, math.floor(delay * (1 << 36)) % (1 << 48), n)
            self.assertEqual(p, math.floor(phase * (1 << 48)) % (1 << 48), n)

    def test_swap_snapshot(self):
        first = ((100 << 36), 1 << 40, 0, 0, 1 << 40, 0)
        model = running_model(first, 0)
        for _ in range(40):
            model.cycle(1, 0)
        second = (2000 << 36, 0, 0, 0x8000_0000_0000, 0, 0)
        for address, value in zip(ref.SEG_REGISTERS, second + (96,)):
            model.write(address, value & ref.MASK32)
            model.write(address + 4, value >> 32)
        model.write(ref.SEG_CTRL, ref.SEG_ARM)
        for _ in range(8):
            model.cycle(1, 0)
        ok, (count, state, delay, phase) = ref.perform(model, ref.OP_SNAPSHOT, 0, 0)
        self.assertEqual((count, state, delay, phase), (96, ref.RUNNING, second[0], second[3]))
        model.cycle(1, 0)
        self.assertEqual(model.states[-1], (96, second[0], second[3]))


class Transform(unittest.TestCase):
    def test_fft_impulse(self):
        self.assertEqual(ref.fft16([(1024, 0)] + [(0, 0)] * 15), [(64, 0)] * 16)
        branches = [(0, 0)] * 16
        branches[3] = (1600, -800)
        for k, (xi, xq) in enumerate(ref.fft16(branches)):
            exact = complex(1600, -800) * cmath.exp(-2j * math.pi * 3 * k / 16) / 16
            self.assertLessEqual(abs(xi - exact.real), 2, k)
            self.assertLessEqual(abs(xq - exact.imag), 2, k)

    def test_filterbank_impulse(self):
        coefs = [0] * 64
        coefs[16 + 5] = 77
        rotated = [(0, 0)] * 48
        rotated[5] = (100, -50)
        branches = ref.filterbank(coefs, 4, rotated, 16, 0)
        self.assertEqual(branches[5], (120, -60))
        self.assertEqual([b for i, b in enumerate(branches) if i != 5], [(0, 0)] * 15)
        self.assertEqual(ref.filterbank(coefs, 4, rotated[16:], 16, 16)[5], (0, 0))

    def test_tone(self):
        coefs = [ref.round_away(90 * math.sin(math.pi * (i + 0.5) / 64)) for i in range(64)]
        channel = 6
        rotated = [(ref.PHASOR_REAL[(64 * channel * n) % 1024] // 2, -ref.PHASOR_IMAG[(64 * channel * n) % 1024] // 2)
                   for n in range(64)]
        branches = ref.filterbank(coefs, 4, rotated, 48, 0)
        spectrum = ref.fft16(branches)
        reference = [sum(complex(*branches[b]) * cmath.exp(-2j * math.pi * b * k / 16) for b in range(16)) / 16
                     for k in range(16)]
        for k in range(16):
            self.assertLessEqual(abs(complex(*spectrum[k]) - reference[k]), 3, k)
        power = [abs(complex(*x)) for x in spectrum]
        self.assertEqual(power.index(max(power)), channel)
        self.assertGreater(power[channel], 20 * max(power[:channel] + power[channel + 1:]))


class Stream(unittest.TestCase):
    def test_tone_through_block(self):
        channel = 5
        model = running_model((20 << 36, 0, 0, 0, 0, 0), 0)
        model.coefs = [ref.round_away(100 * math.sin(math.pi * (i + 0.5) / 64)) for i in range(64)]
        for pair in range(400):
            samples = []
            for n in (2 * pair, 2 * pair + 1):
                k = (64 * channel * n) % 1024
                xi = (ref.PHASOR_REAL[k] * 10 + 127) // 254
                xq = (-ref.PHASOR_IMAG[k] * 10 + 127) // 254
                samples.append(((xq & 15) << 4) | (xi & 15))
            model.cycle(1, (samples[1] << 8) | samples[0])
        self.assertEqual(len(model.beats), 400)
        self.assertEqual([user for user, _ in model.beats[:8]], [0x10, 4, 2, 6, 1, 5, 3, 7])
        power = [0] * 16
        for user, data in model.beats[-80:]:
            for lane in range(2):
                zi = ref.signed(data >> (16 * lane), 8)
                zq = ref.signed(data >> (16 * lane + 8), 8)
                power[8 * lane + (user & 15)] += zi * zi + zq * zq
        self.assertEqual(power.index(max(power)), channel)
        self.assertGreater(power[channel], 20 * max(power[:channel] + power[channel + 1:]))

    def test_hold_discards_frame(self):
        terms = (30 << 36, 0, 0, 0, 1 << 38, 0)
        data = [(7 * i + 3) & 0xFFFF for i in range(400)]
        model = running_model(terms, 0)
        for value in data[:8 * 20 + 3]:
            model.cycle(1, value)
        model.write(ref.CONTROL, 0)
        model.wait_state(ref.HELD)
        self.assertEqual(len(model.beats), 8 * 20)
        restart = model.count + 6
        restart += -restart % 16
        model.write(ref.SEG_COUNT, restart)
        model.write(ref.SEG_CTRL, ref.SEG_ARM)
        model.write(ref.CONTROL, 1)
        for value in data[:(restart - model.count) // 2]:
            model.cycle(1, value)
        for value in data[:80]:
            model.cycle(1, value)
        fresh = running_model(terms, 0)
        for value in data[:80]:
            fresh.cycle(1, value)
        self.assertEqual(model.beats[8 * 20:], fresh.beats)


class Cases(unittest.TestCase):
    def test_replay(self):
        for name in CASE_NAMES:
            folder = CASES / name
            self.assertTrue((folder / "stim.hex").is_file(), f"{folder} is missing")
            self.assertEqual(ref.replay(folder, ref.TAPS), [], name)


if __name__ == "__main__":
    unittest.main()
