diff --git a/design.json b/design.json
index 939d8f8..20f0fd5 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=reset_both",
       "+test=ratio +axi_period_ns=8.695",
       "+test=ratio +axi_period_ns=12.437",
-      "+test=ratio +axi_period_ns=61.3"
+      "+test=ratio +axi_period_ns=61.3",
+      "+test=clip"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/agrigento_model.py b/model/agrigento_model.py
index faa1692..d36e13d 100644
--- a/model/agrigento_model.py
+++ b/model/agrigento_model.py
@@ -1,5 +1,6 @@
 import argparse
 import math
+from collections import deque
 import sys
 from pathlib import Path
 
@@ -26,6 +27,7 @@ FLAGS = 0x000C
 SWAP_COUNT = 0x0010
 SEG_CTRL = 0x0014
 SNAP_CTRL = 0x0018
+CLIP_COUNT = 0x001C
 SEG_DELAY = 0x0020
 SEG_DRATE = 0x0028
 SEG_DACCEL = 0x0030
@@ -43,12 +45,17 @@ TABLE_WORDS = 512
 
 SEG_REGISTERS = (SEG_DELAY, SEG_DRATE, SEG_DACCEL, SEG_PHASE, SEG_PRATE, SEG_PACCEL, SEG_COUNT)
 
-ID_VALUE = 0x43480100
+ID_VALUE = 0x43480200
 FLAG_DELAY_CLAMP = 1
 FLAG_SWAP_LATE = 2
 SEG_ARM = 1
 SEG_CANCEL = 2
 
+# full-scale count: saturates at its top, and a pair taken at the stream port on
+# core edge e is counted from edge e + CLIP_LATENCY on
+CLIP_MAX = 0xFFFF
+CLIP_LATENCY = 10
+
 # case operation kinds
 OP_WRITE = 0x01
 OP_WRITE_ERROR = 0x02
@@ -57,6 +64,10 @@ OP_READ_ERROR = 0x04
 OP_WAIT = 0x05
 OP_SNAPSHOT = 0x06
 OP_READ_ANY = 0x07
+OP_WRITE_NO_STROBE = 0x08
+OP_CLIP_CLEAR_WINDOW = 0x09
+OP_CLIP_READ_WINDOW = 0x0C
+OP_CORE_RESET = 0x0D
 OP_WINDOW_START = 0x0A
 OP_WINDOW_END = 0x0B
 OP_END = 0x7F
@@ -68,6 +79,34 @@ class TimingError(Exception):
     """An observation whose outcome depends on bridge or drain latency."""
 
 
+class ClipWindow:
+    """CLIP_COUNT after a clear performed at an unknown edge during traffic.
+
+    The clear is performed after the stream cycle at which it starts and before
+    the transfer ends. It removes the pairs taken up to CLIP_LATENCY edges ahead
+    of its own, so the cut between removed and counted pairs lies somewhere from
+    CLIP_LATENCY - 1 cycles ahead of its start to the end of the transfer. Every
+    value that a cut in that range gives is a correct reading."""
+
+    def __init__(self, earlier):
+        self.earlier = list(earlier)
+        self.later = []
+
+    def add(self, full):
+        self.later.append(full)
+
+    def values(self, transfer_cycles):
+        lines = self.earlier + self.later[:transfer_cycles]
+        total = sum(self.earlier) + sum(self.later)
+        values = set()
+        removed = 0
+        for cut in range(len(lines) + 1):
+            values.add(min(total - removed, CLIP_MAX))
+            if cut < len(lines):
+                removed += lines[cut]
+        return values
+
+
 # rounding and limiting
 
 def rne(value, shift):
@@ -142,12 +181,19 @@ PHASOR_REAL = [SINE[(256 - k) % 1024] for k in range(1024)]
 PHASOR_IMAG = [-SINE[k] for k in range(1024)]
 
 
-def rotate(xi, xq, k):
+def rotate_exact(xi, xq, k):
     c = PHASOR_REAL[k]
     s = PHASOR_IMAG[k]
-    yi = sat(rne(xi * c - xq * s, 3), 8)
-    yq = sat(rne(xi * s + xq * c, 3), 8)
-    return yi, yq
+    return rne(xi * c - xq * s, 3), rne(xi * s + xq * c, 3)
+
+
+def rotate(xi, xq, k):
+    yi, yq = rotate_exact(xi, xq, k)
+    return sat(yi, 8), sat(yq, 8)
+
+
+def full_scale(sample):
+    return any(part in (127, -128) for part in sample)
 
 
 # fft
@@ -259,6 +305,8 @@ class Channelizer:
         self.states = []
         self.trace = []
         self.swaps = []
+        self.rotations = []
+        self.resets = []
         self.reset()
 
     def reset(self):
@@ -282,12 +330,27 @@ class Channelizer:
         self.rotated = []
         self.frame_shift = DELAY_MIN
         self.frame_bin = 0
+        self.clip_count = 0
+        self.clip_window = None
+        self.pair_full = 0
+        self.recent_full = deque(maxlen=CLIP_LATENCY - 1)
+
+    def core_reset(self):
+        self.resets.append((len(self.trace), len(self.swaps), len(self.beats)))
+        self.reset()
 
     # register port
 
-    def write(self, address, data):
+    def write(self, address, data, strobe=0xF):
         address &= 0x1FFC
         data &= MASK32
+        if address == CLIP_COUNT:
+            # strobes are ignored here
+            self.clip_count = 0
+            self.clip_window = None
+            return True
+        if strobe != 0xF:
+            raise ValueError("strobes other than all four are modeled only for CLIP_COUNT")
         if address == CONTROL:
             self._control(data & 1)
             return True
@@ -346,6 +409,10 @@ class Channelizer:
             return True, self.swap_count & MASK32
         if address in (SEG_CTRL, SNAP_CTRL):
             return True, 0
+        if address == CLIP_COUNT:
+            if self.clip_window is not None:
+                raise TimingError("CLIP_COUNT read exactly after a clear during traffic")
+            return True, self.clip_count
         if SEG_DELAY <= address < SEG_COUNT + 8:
             value = self.segment[(address - SEG_DELAY) >> 3]
             return True, (value >> 32) & 0xFFFF if address & 4 else value & MASK32
@@ -414,8 +481,19 @@ class Channelizer:
 
     # stream
 
+    def clear_in_traffic(self):
+        self.clip_window = ClipWindow(self.recent_full)
+
     def cycle(self, valid, data=0):
         """One stream cycle. Returns 'swap', 'accept' or None."""
+        self.pair_full = 0
+        event = self._cycle(valid, data)
+        self.recent_full.append(self.pair_full)
+        if self.clip_window is not None:
+            self.clip_window.add(self.pair_full)
+        return event
+
+    def _cycle(self, valid, data):
         if not valid:
             return None
         n = self.count
@@ -477,7 +555,16 @@ class Channelizer:
                 sample = self.samples[position - self.run_start]
             xi = signed(sample, 4)
             xq = signed(sample >> 4, 4)
-            self.rotated.append(rotate(xi, xq, phases[offset] >> 38))
+            k = phases[offset] >> 38
+            rotated = rotate(xi, xq, k)
+            self.rotated.append(rotated)
+            if self.keep_trace:
+                self.rotations.append((n + offset, k, xi, xq, rotate_exact(xi, xq, k)))
+
+            # full-scale count, of every accepted pair whatever the run state later does
+            if full_scale(rotated):
+                self.pair_full += 1
+        self.clip_count = min(self.clip_count + self.pair_full, CLIP_MAX)
 
         # model step
         self.d = (self.d + 2 * self.d1 + self.d2) % (1 << 92)
@@ -498,6 +585,19 @@ def perform(model, kind, address, data):
     base = kind & 0x7F
     if base in (OP_WRITE, OP_WRITE_ERROR):
         return model.write(address, data), None
+    if base == OP_WRITE_NO_STROBE:
+        return model.write(address, data, strobe=0), None
+    if base == OP_CLIP_CLEAR_WINDOW:
+        model.clear_in_traffic()
+        return True, None
+    if base == OP_CLIP_READ_WINDOW:
+        if model.clip_window is None:
+            raise AssertionError("a window read with no clear during traffic ahead of it")
+        return True, model.clip_window
+    if base == OP_CORE_RESET:
+        beats = len(model.beats)
+        model.core_reset()
+        return True, beats
     if base in (OP_READ, OP_READ_ERROR, OP_READ_ANY):
         return model.read(address)
     if base == OP_WAIT:
@@ -551,8 +651,12 @@ def replay(folder, taps):
             base = kind & 0x7F
             ok, value = perform(model, kind, address, data)
             where = f"op {index} (kind {kind:02x}, address {address:04x}, cycle {at})"
-            if base in (OP_WRITE, OP_READ, OP_READ_ANY) and not ok:
+            if base in (OP_WRITE, OP_READ, OP_READ_ANY, OP_WRITE_NO_STROBE) and not ok:
                 faults.append(f"{where}: SLVERR")
+            if base == OP_CLIP_READ_WINDOW and data != NO_COMPARE:
+                faults.append(f"{where}: a window read carries data")
+            if base == OP_CORE_RESET and value != data:
+                faults.append(f"{where}: {value} beats ahead of the reset, {data} in the case")
             if base in (OP_WRITE_ERROR, OP_READ_ERROR) and ok:
                 faults.append(f"{where}: OKAY")
             if base == OP_READ and value != data:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index eb12b13..6f31c9e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,6 +21,7 @@ TRANSFERS = {
     ref.OP_READ: 1,
     ref.OP_READ_ANY: 1,
     ref.OP_SNAPSHOT: 7,
+    ref.OP_CLIP_CLEAR_WINDOW: 1,
     ref.OP_WINDOW_START: 0,
     ref.OP_WINDOW_END: 0,
 }
@@ -156,6 +157,8 @@ class Case:
         self.model = ref.Channelizer(taps, trace=True)
         self.lines = []
         self.events = []
+        self.full = []
+        self.pause_rng = random.Random(seed + 1000)
         self.ops = []
         self.snapshots = []
 
@@ -172,11 +175,18 @@ class Case:
     def send(self, data):
         self.lines.append((1, data))
         self.events.append(self.model.cycle(1, data))
+        self.full.append(self.model.pair_full)
 
-    def idle(self, length):
+    def idle(self, length, rng=None):
         for _ in range(length):
-            self.lines.append((0, self.rng.getrandbits(16)))
-            self.events.append(None)
+            self.lines.append((0, (rng or self.rng).getrandbits(16)))
+            self.events.append(self.model.cycle(0))
+            self.full.append(0)
+
+    def pause(self):
+        # the stream rests long enough for every pair taken to be in CLIP_COUNT,
+        # with its own random data so that the case's other stimulus stays as it was
+        self.idle(ref.CLIP_LATENCY, self.pause_rng)
 
     def stream(self, pairs, source, gaps=None):
         gaps = gaps or {}
@@ -202,10 +212,17 @@ class Case:
             data = value
         if base == ref.OP_READ_ERROR:
             data = 0
+        if base == ref.OP_WRITE_NO_STROBE:
+            assert ok, f"{self.name}: unexpected SLVERR at {address:04x}"
         if base == ref.OP_SNAPSHOT:
             count, state, delay, phase = value
             data = ref.NO_COMPARE if kind & ref.OP_NONBLOCKING else count & MASK32
             self.snapshots.append((len(self.ops), count, state, delay, phase))
+        if base == ref.OP_CLIP_READ_WINDOW:
+            data = ref.NO_COMPARE
+            value = value.values(TRANSFER_SPACING)
+        if base == ref.OP_CORE_RESET:
+            data = value
         self.ops.append((self.cycle, kind, address, data))
         return value
 
@@ -223,6 +240,19 @@ class Case:
     def read_error(self, address):
         self.op(ref.OP_READ_ERROR, address)
 
+    def clip(self, expected=None):
+        self.pause()
+        value = self.read(ref.CLIP_COUNT)
+        assert expected is None or value == expected, f"{self.name}: CLIP_COUNT {value}, expected {expected}"
+        return value
+
+    def clip_clear(self, strobe=True):
+        self.pause()
+        self.op(ref.OP_WRITE if strobe else ref.OP_WRITE_NO_STROBE, ref.CLIP_COUNT, 0xFFFFFFFF if strobe else 0)
+
+    def core_reset(self):
+        self.op(ref.OP_CORE_RESET)
+
     def wait(self, state):
         self.op(ref.OP_WAIT, 0, state)
 
@@ -284,6 +314,8 @@ class Case:
                 assert address == ref.SEG_CTRL and data == ref.SEG_ARM
                 following = [line for line in swaps if line >= at]
                 assert following and following[0] >= end, f"{self.name}: arm at {at} too close to its swap"
+            if base == ref.OP_CLIP_CLEAR_WINDOW:
+                assert address == ref.CLIP_COUNT
             if base in (ref.OP_READ, ref.OP_READ_ANY):
                 assert address in static
             if base == ref.OP_SNAPSHOT:
@@ -292,6 +324,26 @@ class Case:
                            zip((line[0] for line in self.lines[at:end]), self.events[at:end]) if valid)
                 assert any(line[0] for line in self.lines[at:end])
 
+        # every exact CLIP_COUNT access follows a rest of the stream, and a
+        # window read follows its clear with nothing between them
+        clear = None
+        for index, (at, kind, address, data) in enumerate(ops):
+            base = kind & 0x7F
+            if base == ref.OP_CLIP_CLEAR_WINDOW:
+                assert kind & ref.OP_NONBLOCKING and clear is None
+                clear = index
+                continue
+            if base == ref.OP_CLIP_READ_WINDOW:
+                assert clear is not None and index == clear + 1
+                clear = None
+            elif address != ref.CLIP_COUNT or base in (ref.OP_READ_ANY, ref.OP_WINDOW_START, ref.OP_WINDOW_END, ref.OP_END):
+                continue
+            assert clear is None, f"{self.name}: op {index} between a clear during traffic and its read"
+            assert not kind & ref.OP_NONBLOCKING
+            assert at >= ref.CLIP_LATENCY and not any(valid for valid, _ in self.lines[at - ref.CLIP_LATENCY:at]), \
+                f"{self.name}: CLIP_COUNT access {index} without a rest ahead of it"
+        assert clear is None
+
         # gap-free window
         starts = [op[0] for op in ops if op[1] == ref.OP_WINDOW_START | ref.OP_NONBLOCKING]
         ends = [op[0] for op in ops if op[1] == ref.OP_WINDOW_END | ref.OP_NONBLOCKING]
@@ -301,7 +353,10 @@ class Case:
             assert all(line[0] for line in self.lines[first:last])
             assert not [op for op in ops if first <= op[0] < last and not op[1] & ref.OP_NONBLOCKING]
 
-        # snapshots during a run match the state of their count
+        # snapshots during a run match the state of their count, which the
+        # bench looks up in counts that only a core reset takes back
+        if self.model.resets:
+            assert all(state != ref.RUNNING for _, _, state, _, _ in self.snapshots)
         states = {n: (delay, phase) for n, delay, phase in self.model.states}
         for index, count, state, delay, phase in self.snapshots:
             if state == ref.RUNNING:
@@ -311,9 +366,15 @@ class Case:
 
     def check_polynomials(self):
         # every accumulator equals its segment's quadratic, evaluated exactly in integers
-        swaps = self.model.swaps
+        trace = self.model.trace
+        bounds = [(0, 0)] + [(traced, swapped) for traced, swapped, _ in self.model.resets]
+        bounds.append((len(trace), len(self.model.swaps)))
+        for (first, swapped), (last, swaps_end) in zip(bounds, bounds[1:]):
+            self.check_run_polynomials(trace[first:last], self.model.swaps[swapped:swaps_end])
+
+    def check_run_polynomials(self, trace, swaps):
         position = -1
-        for n, d, d1, p, p1 in self.model.trace:
+        for n, d, d1, p, p1 in trace:
             while position + 1 < len(swaps) and swaps[position + 1][0] <= n:
                 position += 1
             start, terms, _ = swaps[position]
@@ -333,7 +394,7 @@ class Case:
     def write_files(self, root):
         folder = Path(root) / self.name
         folder.mkdir(parents=True, exist_ok=True)
-        stim = [f"{(valid << 16) | data:05x}" for valid, data in self.lines] + ["3ffff"]
+        stim = [f"{(full << 18) | (valid << 16) | data:05x}" for (valid, data), full in zip(self.lines, self.full)] + ["3ffff"]
         ops = [f"{at:08x}{kind:02x}00{address:04x}{data:08x}" for at, kind, address, data in self.ops]
         expect = [f"{(user << 32) | data:010x}" for user, data in self.model.beats] + ["8000000000"]
         states = [f"{n:012x}{delay:012x}{phase:012x}" for n, delay, phase in self.model.states] + ["f" * 36]
@@ -667,10 +728,12 @@ def build_workload(taps):
     case.start()
     case.snapshot()
     snapshots = {6000, 16000, 33000, 41000, 48000}
+    clip_counts = []
     for index, swap in enumerate(swaps):
         advance(swap + 2 * PIPELINE_SPACING)
         case.status(ref.RUNNING)
         case.read(ref.SWAP_COUNT, index + 1)
+        clip_counts.append(case.clip())
         if index + 1 == len(swaps):
             break
         following = follow(terms, swap, swaps[index + 1], **plans[index])
@@ -707,6 +770,185 @@ def build_workload(taps):
     case.snapshot()
     case.read(ref.SWAP_COUNT, len(swaps))
     case.read(ref.FLAGS, 0)
+    clip_counts.append(case.clip())
+    assert clip_counts == sorted(set(clip_counts)) and 0 < clip_counts[1] and clip_counts[-1] < ref.CLIP_MAX
+    case.end()
+    return case
+
+
+def pack_sample(sample):
+    xi, xq = sample
+    return ((xq & 15) << 4) | (xi & 15)
+
+
+def unpack_sample(value):
+    return ref.signed(value, 4), ref.signed(value >> 4, 4)
+
+
+def phase_distance(k, targets):
+    return min(min((k - target) % 1024, (target - k) % 1024) for target in targets)
+
+
+def build_clip(taps):
+    case = Case("clip", 13, taps)
+    rng = case.rng
+    preload(case, prototype(taps, 100))
+    delay_bin = 37
+    load_tables(case, [delay_bin], calibration_phases(rng), 1900)
+    case.clip(0)
+
+    # The delay is held at its smallest unclamped value, so the sample sent with
+    # count m is rotated at count m + 8, in the same lane, with that count's phase.
+    shift = 8
+    delay = Fraction(shift) + Fraction(2 * delay_bin + 1, 128)
+    segments = [(0, segment(delay))]
+
+    def phase_index(n):
+        start, terms = max((entry for entry in segments if entry[0] <= n), key=lambda entry: entry[0])
+        return phase_value(terms, start, n) >> 38
+
+    def send(pick, pairs=1, second=None):
+        for _ in range(pairs):
+            n = case.count + shift
+            samples = (pick(phase_index(n)), (second or pick)(phase_index(n + 1)))
+            case.send((pack_sample(samples[1]) << 8) | pack_sample(samples[0]))
+
+    diagonal = [(-8, -8), (7, 7), (6, 6), (5, 5), (-8, 7), (7, -8)]
+    axis = [(-8, 0), (0, -8), (-8, -8), (7, 0), (-7, 0), (0, 7)]
+
+    def varied(k):
+        if phase_distance(k, (128, 384, 640, 896)) <= 6:
+            return rng.choice(diagonal)
+        if phase_distance(k, (0, 256, 512, 768)) <= 4:
+            return rng.choice(axis)
+        return unpack_sample(rng.getrandbits(8))
+
+    def full(k):
+        return rng.choice(diagonal[:3])
+
+    def small(k):
+        return (1, 1)
+
+    def saturated(rotation):
+        return tuple(ref.sat(part, 8) for part in rotation[4])
+
+    def clipped(rotation):
+        return any(not -128 <= part <= 127 for part in rotation[4])
+
+    def accepted_full(pairs):
+        return sum(ref.full_scale(saturated(rotation)) for rotation in case.model.rotations[-2 * pairs:])
+
+    # pairs in HELD and WAIT_START are not accepted, so not counted
+    send(full, 40)
+    case.clip(0)
+    first = segment(delay, phase=0, prate=Fraction(1, 2048))
+    run_start = 256
+    segments.append((run_start, first))
+    case.load_segment(first, run_start)
+    case.arm()
+    case.start()
+    case.status(ref.WAIT_START, armed=True)
+    case.clip(0)
+    case.clip_clear()
+    send(full, (run_start - case.count) // 2 - 20)
+    case.clip(0)
+    send(full, (run_start - case.count) // 2)
+
+    # two turns of the phase, with samples that reach full scale near the
+    # diagonals and on the axes, read every 256 pairs
+    rotations = len(case.model.rotations)
+    reads = []
+    for _ in range(8):
+        send(varied, 256)
+        reads.append((len(case.model.rotations), case.clip()))
+    swept = case.model.rotations[rotations:]
+    for target in (128, 384, 640, 896):
+        for lane in range(2):
+            assert any(clipped(rotation) for rotation in swept
+                       if rotation[0] % 2 == lane and phase_distance(rotation[1], (target,)) <= 6), target
+    assert any(rotation[1] == 512 and rotation[2:4] == (-8, 0) and rotation[4] == (127, 0) for rotation in swept)
+    assert any(127 in rotation[4] for rotation in swept)
+    assert any(-128 in rotation[4] for rotation in swept)
+    assert any(-127 in rotation[4] and not ref.full_scale(saturated(rotation)) for rotation in swept)
+    assert any(max(rotation[4]) > 127 for rotation in swept) and any(min(rotation[4]) < -128 for rotation in swept)
+
+    # every reading differs from a count of the saturated samples alone
+    assert all(read == sum(ref.full_scale(saturated(rotation)) for rotation in case.model.rotations[rotations:end])
+               for end, read in reads)
+    assert all(read > sum(clipped(rotation) for rotation in case.model.rotations[rotations:end]) for end, read in reads)
+
+    # full scale in both lanes of every pair, at k = 128
+    dense = segment(delay, phase=Fraction(128, 1024))
+    dense_start = -(-case.count // 16) * 16 + 256
+    case.load_segment(dense, dense_start)
+    case.arm()
+    segments.append((dense_start, dense))
+    send(varied, (dense_start - shift - case.count) // 2)
+    send(full, shift // 2 + 200)
+    assert accepted_full(200) == 400
+
+    # a clear during traffic
+    case.op(ref.OP_CLIP_CLEAR_WINDOW | ref.OP_NONBLOCKING, ref.CLIP_COUNT, 0)
+    send(full, TRANSFER_SPACING + 20)
+    case.pause()
+    readings = case.op(ref.OP_CLIP_READ_WINDOW, ref.CLIP_COUNT)
+    assert len(readings) > TRANSFER_SPACING and all(value % 2 == 0 for value in readings)
+
+    # a clear with no strobe set, then the count up to its top and no further
+    case.clip_clear(strobe=False)
+    case.clip(0)
+    send(full, 32766)
+    case.clip(65532)
+    send(full, 1, small)
+    send(full)
+    case.clip(ref.CLIP_MAX)
+    send(full, 1, small)
+    case.clip(ref.CLIP_MAX)
+    send(full, 5)
+    case.clip(ref.CLIP_MAX)
+    case.clip_clear()
+    case.clip(0)
+    send(full, 50)
+    case.clip(100)
+
+    # a stop inside a frame with full-scale pairs in flight, read while draining
+    tail = 8 - (case.count // 2) % 8 + 5
+    send(full, tail)
+    case.write(ref.CONTROL, 0)
+    case.op(ref.OP_READ_ANY, ref.CLIP_COUNT)
+    case.wait(ref.HELD)
+    case.clip(100 + 2 * tail)
+    send(full, 30)
+    held = case.clip(100 + 2 * tail)
+
+    # another run, whose pairs a core reset cuts while they are counted
+    third = segment(delay, phase=Fraction(896, 1024), prate=Fraction(1, 1 << 20))
+    third_start = -(-case.count // 16) * 16 + 64
+    segments.append((third_start, third))
+    case.load_segment(third, third_start)
+    case.arm()
+    case.start()
+    send(full, (third_start - shift - case.count) // 2)
+    send(full, shift // 2 + 48)
+    case.clip(held + 2 * (48 - shift // 2))
+    send(full, 24 + 3)
+    case.core_reset()
+    case.clip(0)
+
+    # counting from zero after the reset, and a clear while draining
+    last = segment(delay, phase=Fraction(640, 1024))
+    segments[:] = [(0, segment(delay)), (64, last)]
+    preload(case, prototype(taps, 100))
+    case.load_segment(last, 64)
+    case.arm()
+    case.start()
+    send(full, 32 + 40)
+    case.clip(2 * 40 - shift)
+    case.pause()
+    case.write(ref.CONTROL, 0)
+    case.op(ref.OP_WRITE, ref.CLIP_COUNT, 0x5A5A5A5A)
+    case.wait(ref.HELD)
+    case.clip(0)
     case.end()
     return case
 
@@ -716,6 +958,7 @@ BUILDERS = {
     "segments": build_segments,
     "hold": build_hold,
     "short": build_short,
+    "clip": build_clip,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 0379c88..13ecafa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,7 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 import agrigento_model as ref
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
-CASE_NAMES = ("workload", "segments", "hold", "short")
+CASE_NAMES = ("workload", "segments", "hold", "short", "clip")
 
 
 def running_model(terms, count=0, taps=ref.TAPS):
@@ -208,6 +208,102 @@ class Stream(unittest.TestCase):
         self.assertEqual(model.beats[8 * 20:], fresh.beats)
 
 
+def full_scale_model(k):
+    # delay 8, a constant phase index k
+    return running_model((8 << 36, 0, 0, k << 38, 0, 0), 0)
+
+
+def sample_pair(first, second):
+    return ((second[1] & 15) << 12) | ((second[0] & 15) << 8) | ((first[1] & 15) << 4) | (first[0] & 15)
+
+
+class ClipCount(unittest.TestCase):
+    def test_full_scale_values(self):
+        self.assertEqual(ref.rotate(-8, 0, 512), (127, 0))
+        self.assertEqual(ref.rotate_exact(-8, 0, 512), (127, 0))
+        self.assertEqual(ref.rotate(-8, 0, 0), (-127, 0))
+        self.assertEqual(ref.rotate(5, 5, 128), (112, 0))
+        self.assertEqual(ref.rotate_exact(-8, -8, 128), (-180, 0))
+        self.assertEqual(ref.rotate_exact(6, 6, 640), (-135, 0))
+        for sample, full in (((127, 0), True), ((0, -128), True), ((-127, 126), False), ((-128, 127), True)):
+            self.assertEqual(ref.full_scale(sample), full, sample)
+
+    def test_unsaturated_full_scale_counts(self):
+        # the first four pairs read ahead of the run start and rotate zeros;
+        # every later sample reaches +127 exactly, without saturating
+        model = full_scale_model(512)
+        for _ in range(10):
+            model.cycle(1, sample_pair((-8, 0), (-8, 0)))
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 12))
+
+    def test_lanes_and_near_misses(self):
+        # a pair's samples are rotated four pairs after they are sent
+        model = full_scale_model(0)
+        model.cycle(1, sample_pair((-8, 0), (-8, 0)))
+        model.cycle(1, sample_pair((7, 7), (0, -8)))
+        for _ in range(4):
+            model.cycle(1, 0)
+        self.assertEqual(model.rotated[8:12], [(-127, 0), (-127, 0), (111, 111), (0, -127)])
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 0))
+        model = full_scale_model(128)
+        model.cycle(1, sample_pair((-8, -8), (5, 5)))
+        model.cycle(1, sample_pair((5, 5), (7, 7)))
+        model.cycle(1, sample_pair((6, 6), (-8, 7)))
+        model.cycle(0, sample_pair((-8, -8), (-8, -8)))
+        for _ in range(4):
+            model.cycle(1, 0)
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 4))
+
+    def test_saturation(self):
+        model = full_scale_model(128)
+        for _ in range(4 + 32767):
+            model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 65534))
+        model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, ref.CLIP_MAX))
+        model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, ref.CLIP_MAX))
+
+    def test_clear_and_reset(self):
+        model = full_scale_model(128)
+        for _ in range(10):
+            model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        self.assertTrue(model.write(ref.CLIP_COUNT, 0x1234, strobe=0))
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 0))
+        model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        model.core_reset()
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 0))
+        self.assertEqual(model.read(ref.ID)[1] >> 8 & 0xFF, 0x02)
+        with self.assertRaises(ValueError):
+            model.write(ref.CONTROL, 1, strobe=0)
+
+    def test_stop_keeps_discarded_frame(self):
+        model = full_scale_model(128)
+        for _ in range(8 + 3):
+            model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        model.write(ref.CONTROL, 0)
+        model.wait_state(ref.HELD)
+        model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        self.assertEqual(len(model.beats), 8)
+        self.assertEqual(model.read(ref.CLIP_COUNT), (True, 2 * 7))
+
+    def test_clear_window(self):
+        model = full_scale_model(128)
+        for _ in range(20):
+            model.cycle(1, sample_pair((-8, -8), (5, 5)))
+        ref.perform(model, ref.OP_CLIP_CLEAR_WINDOW, ref.CLIP_COUNT, 0)
+        for _ in range(5):
+            model.cycle(1, sample_pair((-8, -8), (7, 7)))
+        model.cycle(0)
+        with self.assertRaises(ref.TimingError):
+            model.read(ref.CLIP_COUNT)
+        ok, window = ref.perform(model, ref.OP_CLIP_READ_WINDOW, ref.CLIP_COUNT, 0)
+        # nine pairs ahead of the clear may still be in flight, and the pairs
+        # rotated after it give 1, 1, 1, 1, 2 and 0 for the idle cycle
+        self.assertEqual(window.values(2), set(range(4, 16)))
+        self.assertEqual(window.values(100), set(range(2, 16)) | {0})
+
+
 class Cases(unittest.TestCase):
     def test_replay(self):
         for name in CASE_NAMES:
diff --git a/rtl/agrigento_chan.sv b/rtl/agrigento_chan.sv
index 8e3c9b9..2796c68 100644
--- a/rtl/agrigento_chan.sv
+++ b/rtl/agrigento_chan.sv
@@ -119,6 +119,7 @@ module agrigento_chan (
   logic [47:0] live_delay;
   logic [47:0] live_phase;
   logic        delay_clamp;
+  logic [1:0]  r_full;
   logic        coef_we;
   logic [6:0]  coef_addr;
   logic [7:0]  coef_wdata;
@@ -159,6 +160,7 @@ module agrigento_chan (
     .live_delay  (live_delay),
     .live_phase  (live_phase),
     .delay_clamp (delay_clamp),
+    .full        (r_full),
     .coef_we     (coef_we),
     .coef_addr   (coef_addr),
     .coef_wdata  (coef_wdata),
@@ -299,7 +301,8 @@ module agrigento_chan (
     .r_lane0_i     (r_lane0_i),
     .r_lane0_q     (r_lane0_q),
     .r_lane1_i     (r_lane1_i),
-    .r_lane1_q     (r_lane1_q)
+    .r_lane1_q     (r_lane1_q),
+    .r_full        (r_full)
   );
 
   // polyphase filterbank
diff --git a/rtl/chan_regs.sv b/rtl/chan_regs.sv
index 37e5439..96d481f 100644
--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -28,6 +28,7 @@ module chan_regs (
   input  logic [47:0] live_delay,
   input  logic [47:0] live_phase,
   input  logic        delay_clamp,
+  input  logic [1:0]  full,
 
   output logic        coef_we,
   output logic [6:0]  coef_addr,
@@ -51,6 +52,7 @@ module chan_regs (
   localparam logic [4:0] OFFSET_SWAP_COUNT = 5'd4;
   localparam logic [4:0] OFFSET_SEG_CTRL = 5'd5;
   localparam logic [4:0] OFFSET_SNAP_CTRL = 5'd6;
+  localparam logic [4:0] OFFSET_CLIP_COUNT = 5'd7;
   localparam logic [4:0] OFFSET_SEG_FIRST = 5'd8;
   localparam logic [4:0] OFFSET_SEG_LAST = 5'd21;
   localparam logic [4:0] OFFSET_SNAP_COUNT_LO = 5'd24;
@@ -60,7 +62,7 @@ module chan_regs (
   localparam logic [4:0] OFFSET_SNAP_PHASE_LO = 5'd28;
   localparam logic [4:0] OFFSET_SNAP_PHASE_HI = 5'd29;
 
-  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h01, 4'h0, 4'(chan_pkg::TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h02, 4'h0, 4'(chan_pkg::TAPS)};
 
   // request from the bridge
   logic request;
@@ -105,6 +107,7 @@ module chan_regs (
   logic [47:0] snap_delay_q;
   logic [47:0] snap_phase_q;
   logic [1:0]  snap_state_q;
+  logic [15:0] clip_count_q;
 
   // register read and checks
   logic [31:0] control_rdata;
@@ -134,6 +137,7 @@ module chan_regs (
       end
       OFFSET_SEG_CTRL: control_rdata = 32'd0;
       OFFSET_SNAP_CTRL: control_rdata = 32'd0;
+      OFFSET_CLIP_COUNT: control_rdata = {16'd0, clip_count_q};
       5'd8: control_rdata = seg_value[0][31:0];
       5'd9: control_rdata = {16'd0, seg_value[0][47:32]};
       5'd10: control_rdata = seg_value[1][31:0];
@@ -354,6 +358,38 @@ module chan_regs (
     end
   end
 
+  // full-scale count
+  logic        clip_clear;
+  logic        clip_enable;
+  logic        clip_clk;
+  logic [16:0] clip_sum;
+  logic [15:0] clip_next;
+
+  // word 7 never answers SLVERR, so the clear needs no error term
+  assign clip_clear = access & req_write & control_space & offset == OFFSET_CLIP_COUNT;
+  assign clip_enable = clip_clear | full[0] | full[1];
+
+  chan_clock_gate u_clip_gate (
+    .clk         (clk),
+    .enable      (clip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clip_clk)
+  );
+
+  // A clear keeps the flags of its own cycle. It selects after the adder, so
+  // that the request's decode, which comes from axi_clk, stays off the carry.
+  assign clip_sum = {1'b0, clip_count_q} + {16'd0, full[0]} + {16'd0, full[1]};
+  assign clip_next = clip_clear ? {14'd0, full[0] & full[1], full[0] ^ full[1]}
+                   : clip_sum[16] ? 16'hffff : clip_sum[15:0];
+
+  always_ff @(posedge clip_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_count_q <= 16'd0;
+    end else begin
+      clip_count_q <= clip_next;
+    end
+  end
+
   // filter coefficients
   assign coef_we = write & coef_space & req_wstrb[0];
   assign coef_addr = req_addr[8:2];
diff --git a/rtl/chan_rotator.sv b/rtl/chan_rotator.sv
index c804cab..5bdb132 100644
--- a/rtl/chan_rotator.sv
+++ b/rtl/chan_rotator.sv
@@ -18,7 +18,8 @@ module chan_rotator (
   output logic [7:0] r_lane0_i,
   output logic [7:0] r_lane0_q,
   output logic [7:0] r_lane1_i,
-  output logic [7:0] r_lane1_q
+  output logic [7:0] r_lane1_q,
+  output logic [1:0] r_full
 );
 
   // quarter wave, round(127 * sin(2 * pi * i / 1024)) with ties away from zero
@@ -393,4 +394,18 @@ module chan_rotator (
     end
   end
 
+  // full-scale flags, from the registered lanes
+  function automatic logic full_scale(input logic [7:0] value);
+    return value == 8'h7f || value == 8'h80;
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      r_full <= 2'b00;
+    end else begin
+      r_full[0] <= r_valid & (full_scale(r_lane0_i) | full_scale(r_lane0_q));
+      r_full[1] <= r_valid & (full_scale(r_lane1_i) | full_scale(r_lane1_q));
+    end
+  end
+
 endmodule
diff --git a/tb/agrigento_chan_tb.sv b/tb/agrigento_chan_tb.sv
index 5cee017..df1fd7c 100644
--- a/tb/agrigento_chan_tb.sv
+++ b/tb/agrigento_chan_tb.sv
@@ -10,6 +10,7 @@ module agrigento_chan_tb;
   localparam logic [12:0] REG_SWAP_COUNT = 13'h0010;
   localparam logic [12:0] REG_SEG_CTRL = 13'h0014;
   localparam logic [12:0] REG_SNAP_CTRL = 13'h0018;
+  localparam logic [12:0] REG_CLIP_COUNT = 13'h001C;
   localparam logic [12:0] REG_SEG_DELAY_LO = 13'h0020;
   localparam logic [12:0] REG_SEG_DELAY_HI = 13'h0024;
   localparam logic [12:0] REG_SEG_PHASE_LO = 13'h0038;
@@ -55,6 +56,10 @@ module agrigento_chan_tb;
   localparam int START_SETTLE = 8;
   localparam int CORE_LEAD_STEPS = 4;
 
+  // a pair taken on core edge e is in CLIP_COUNT from edge e + CLIP_LATENCY on
+  localparam int CLIP_LATENCY = 10;
+  localparam int CLIP_MAX = 16'hffff;
+
   // the window opens this many core cycles after the 8a mark, beyond the
   // 64-cycle drain bound plus a frame, so that every counted frame entered
   // the block after the mark
@@ -160,6 +165,14 @@ module agrigento_chan_tb;
   int state_count;
   int next_blocking [OPS_DEPTH + 1];
 
+  // core edge on which each stream line was taken
+  longint unsigned line_edge [STIM_DEPTH];
+
+  // core edges on which the last clear during traffic can have been performed
+  bit clip_window_open = 1'b0;
+  longint unsigned clip_window_first;
+  longint unsigned clip_window_last;
+
   // player state
   stream_mode_t stream_mode = STREAM_IDLE;
   out_mode_t out_mode = OUT_IGNORE;
@@ -204,6 +217,8 @@ module agrigento_chan_tb;
   longint unsigned write_handshake_cycle;
   longint unsigned read_handshake_cycle;
   longint unsigned write_visible_cycle;
+  longint unsigned write_handshake_core;
+  longint unsigned write_visible_core;
   longint unsigned read_visible_cycle;
   longint unsigned write_response_cycle;
   longint unsigned read_response_cycle;
@@ -485,6 +500,7 @@ module agrigento_chan_tb;
     end else begin
       ddc_tvalid <= #(DRIVE_DELAY_NS) stim[stim_index][16];
       ddc_tdata <= #(DRIVE_DELAY_NS) stim[stim_index][15:0];
+      line_edge[stim_index] = core_cycle + 1;
       stim_index = stim_index + 1;
     end
   endtask
@@ -628,11 +644,78 @@ module agrigento_chan_tb;
         axi_read(address, value, resp, responded);
         expect_response(where, resp, RESP_OKAY);
       end
+      7'h08: begin
+        axi_write(address, data, 4'h0, resp, responded);
+        expect_response(where, resp, RESP_OKAY);
+      end
+      7'h09: begin
+        axi_write(address, data, 4'hf, resp, responded);
+        expect_response(where, resp, RESP_OKAY);
+        clip_window_open = 1'b1;
+        clip_window_first = write_handshake_core;
+        clip_window_last = write_visible_core + 1;
+      end
+      7'h0c: begin
+        axi_read(address, value, resp, responded);
+        expect_response(where, resp, RESP_OKAY);
+        check_clip_window(where, value);
+      end
+      7'h0d: core_reset_in_case(where, int'(data));
       7'h7f: finish_case(where);
       default: fail({where, ": unknown kind"});
     endcase
   endtask
 
+  // The clear was performed on some core edge t between its handshake and its
+  // response. It leaves the pairs taken from edge t - CLIP_LATENCY + 1 on, so
+  // the reading must be the full-scale count of those pairs for some such t.
+  task automatic check_clip_window(input string where, input logic [31:0] value);
+    int count;
+    int hits;
+    int index;
+    longint unsigned clear;
+    longint unsigned first_hit;
+    if (!clip_window_open) fail({where, ": no clear during traffic ahead of this read"});
+    clip_window_open = 1'b0;
+    hits = 0;
+    for (clear = clip_window_first; clear <= clip_window_last; clear++) begin
+      count = 0;
+      index = stim_index - 1;
+      while (index >= 0 && line_edge[index] + 64'(CLIP_LATENCY) > clear) begin
+        count = count + int'(stim[index][19:18]);
+        index = index - 1;
+      end
+      if (count > CLIP_MAX) count = CLIP_MAX;
+      if (value == 32'(count)) begin
+        if (hits == 0) first_hit = clear;
+        hits = hits + 1;
+      end
+    end
+    if (hits == 0)
+      fail($sformatf("%s: CLIP_COUNT %0d is the count after a clear on no core edge from %0d to %0d",
+                     where, value, clip_window_first, clip_window_last));
+    $display("clear during traffic: CLIP_COUNT %0d, the count after a clear on edge %0d of %0d to %0d",
+             value, first_hit, clip_window_first, clip_window_last);
+  endtask
+
+  // A core reset of minimum length with the stream paused just after full-scale
+  // pairs, so that some are still on their way into CLIP_COUNT. The frames in
+  // flight are cut, so the case continues after the model's last beat ahead of
+  // the reset.
+  task automatic core_reset_in_case(input string where, input int beats);
+    #(RESET_SKEW_NS);
+    pulse_core_reset(core_reset_ns);
+    out_mode = OUT_SILENT;
+    if (beat_count > beats)
+      fail($sformatf("%s: %0d beats ahead of the core reset, the model gives %0d", where, beat_count,
+                     beats));
+    $display("core reset in the case: %0d of %0d beats ahead of it arrived", beat_count, beats);
+    beat_count = beats;
+    shadow_reset();
+    settle_core();
+    out_mode = OUT_CHECK;
+  endtask
+
   task automatic expect_response(input string where, input logic [1:0] resp,
                                  input logic [1:0] wanted);
     if (resp !== wanted) fail($sformatf("%s: response %b, expected %b", where, resp, wanted));
@@ -821,6 +904,7 @@ module agrigento_chan_tb;
       end
     end
     write_handshake_cycle = axi_cycle;
+    write_handshake_core = core_cycle;
     write_handshakes = write_handshakes + 1;
 
     s_axil_bready <= #(DRIVE_DELAY_NS) (response_delay == 0);
@@ -836,6 +920,7 @@ module agrigento_chan_tb;
       if (sampled_bvalid === 1'b1 && !visible) begin
         visible = 1'b1;
         write_visible_cycle = axi_cycle;
+        write_visible_core = core_cycle;
       end
       if (sampled_bvalid === 1'b1 && sampled_bready) begin
         resp = sampled_bresp;
@@ -1095,7 +1180,7 @@ module agrigento_chan_tb;
 
   task automatic read_id();
     read_okay(REG_ID, id_value);
-    if (id_value[31:16] !== 16'h4348 || id_value[15:8] !== 8'h01 || id_value[7:4] !== 4'h0)
+    if (id_value[31:16] !== 16'h4348 || id_value[15:8] !== 8'h02 || id_value[7:4] !== 4'h0)
       fail($sformatf("ID %h", id_value));
     taps = int'(id_value[3:0]);
     if (taps < 3 || taps > 6) fail($sformatf("ID gives TAPS = %0d, outside 3 to 6", taps));
@@ -1105,17 +1190,18 @@ module agrigento_chan_tb;
   endtask
 
   function automatic bit dynamic_register(input logic [12:0] address);
-    return address == REG_STATUS || address == REG_FLAGS || address == REG_SWAP_COUNT;
+    return address == REG_STATUS || address == REG_FLAGS || address == REG_SWAP_COUNT ||
+           address == REG_CLIP_COUNT;
   endfunction
 
-  // every control register against the shadow, and status, flags and swap
-  // count against their idle values when asked for
+  // every control register against the shadow, and status, flags, swap count
+  // and CLIP_COUNT against their idle values when asked for
   task automatic check_registers(input bit with_dynamic, input bit all_coefs);
     logic [12:0] address;
     logic [31:0] data;
     for (int word = 0; word < 30; word++) begin
       address = 13'(4 * word);
-      if (address == 13'h001C || address == 13'h0058 || address == 13'h005C) continue;
+      if (address == 13'h0058 || address == 13'h005C) continue;
       if (!with_dynamic && dynamic_register(address)) continue;
       read_okay(address, data);
       if (address == REG_ID) begin
@@ -1141,7 +1227,7 @@ module agrigento_chan_tb;
     shadow_reset();
     wait (clocks_set);
     case (test_name)
-      "workload", "segments", "hold": begin
+      "workload", "segments", "hold", "clip": begin
         load_case(test_name);
         reset_at_start();
         play_case();
@@ -1167,6 +1253,7 @@ module agrigento_chan_tb;
       if (name == "workload") limit_us = 1200.0;
       if (name == "segments" || name == "reset_sweep") limit_us = 800.0;
       if (name == "hold" || name == "regs") limit_us = 400.0;
+      if (name == "clip") limit_us = 800.0;
       if (name == "ratio") limit_us = 1800.0;
     end
 
@@ -1229,7 +1316,7 @@ module agrigento_chan_tb;
 
   localparam logic [12:0] TABLE_WORDS [6] = '{13'h0800, 13'h0804, 13'h0BFC, 13'h0FFC,
                                               13'h1000, 13'h17FC};
-  localparam logic [12:0] UNMAPPED [14] = '{13'h001C, 13'h0058, 13'h005C, 13'h0078,
+  localparam logic [12:0] UNMAPPED [14] = '{13'h0088, 13'h0058, 13'h005C, 13'h0078,
                                             13'h007C, 13'h0080, 13'h00F0, 13'h0200,
                                             13'h03FC, 13'h06A8, 13'h07FC, 13'h1800,
                                             13'h1C04, 13'h1FFC};
@@ -1287,6 +1374,8 @@ module agrigento_chan_tb;
     write_error(REG_ID, 32'hffff_ffff);
     write_error(REG_STATUS, 32'hffff_ffff);
     write_error(REG_SWAP_COUNT, 32'hffff_ffff);
+    write_okay(REG_CLIP_COUNT, 32'hffff_ffff);
+    read_expect(REG_CLIP_COUNT, 32'h0);
     for (int i = 0; i < 6; i++) write_error(REG_SNAP_COUNT_LO + 13'(4 * i), 32'hffff_ffff);
     write_okay(REG_SNAP_CTRL, 32'h1);
     read_expect(REG_SNAP_CTRL, 32'h0);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5a913e9..5d935a3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -24,13 +24,15 @@ its TAPS field, so stale cases fail at their first operation.
    * - Case
      - Content
    * - workload
-     - tables and coefficients loaded in HELD, a run start at a programmed count, five further swaps with second differences on both polynomials, input gaps, a gap-free window of 3,000 cycles with snapshots during traffic, a final hold
+     - tables and coefficients loaded in HELD, a run start at a programmed count, five further swaps with second differences on both polynomials, input gaps, a gap-free window of 3,000 cycles with snapshots during traffic, a final hold, CLIP_COUNT read after each swap and at the end
    * - segments
      - delay at 7, 8, 4,088 and 4,089 samples, the largest rates of both signs, an integer step inside a frame, a quadratic segment, a snapshot one pair ahead of a swap, a snapshot two pairs after a swap whose low accumulator bits borrow into the snapshot's last bit, a late swap, SEG writes while armed, a second arm, cancels, reserved bits
    * - hold
      - eight holds at every pair position of a frame, each with table and coefficient rewrites while held and a restart at a programmed count, one of them at exactly the current count, and access errors in WAIT_START and RUNNING
    * - short
      - one run of 300 pairs at a constant delay, so only 16 table words are written
+   * - clip
+     - CLIP_COUNT with the delay at 8 samples. Pairs in HELD and WAIT_START are not counted. Two turns of the phase with samples chosen to saturate near k = 128, 384, 640 and 896 in both lanes, and to reach +127 unsaturated at k = 512 or miss full scale by one near k = 0, read every 256 pairs. Then full scale in both lanes of every pair at k = 128: a clear during traffic, a clear with no strobe set, the count up to 65,532, 65,535 and beyond it, a stop five pairs into a frame read while draining and after, a second run cut by a core reset while its pairs are counted, and a third run after the reset with a clear while draining
 
 Files
 -----
@@ -47,7 +49,7 @@ with no comments or addresses. Each file ends with a sentinel line.
      - Sentinel
    * - stim.hex
      - 5
-     - one line per stream cycle: 16 ddc_tvalid, 15:0 ddc_tdata
+     - one line per stream cycle: 19:18 the pair's full-scale samples (0 to 2) that CLIP_COUNT counts, 16 ddc_tvalid, 15:0 ddc_tdata
      - 3ffff
    * - ops.hex
      - 24
@@ -95,6 +97,14 @@ non-blocking operation (kind bit 7 set) leaves the stream running.
      - write SNAP_CTRL = 1 and read the six SNAP registers. In RUNNING, delay and phase must equal the states.hex line of the reported count, which must exist. In other states the count must equal data, unless data is ffffffff.
    * - 07
      - read, expect OKAY, data ignored
+   * - 08
+     - write data with no strobe set, expect OKAY
+   * - 09
+     - write, expect OKAY, and note the core edges from its handshake to its response as the edges on which it can have been performed
+   * - 0c
+     - read, expect OKAY and the count of full-scale samples (stim.hex 19:18, at most 65,535) of the stream cycles that the last 09 write left, for one of its possible edges. A write performed on edge t leaves the pairs taken from edge t - 9 on.
+   * - 0d
+     - core reset of minimum length with the stream paused. At most data beats may have arrived, and the beats after the reset continue from beat data.
    * - 0a, 0b
      - start and end of the gap-free window over which the throughput is measured
    * - 7f
@@ -110,5 +120,9 @@ never changes a result:
   700 cycles.
 * A register access whose result depends on a swap or a flag follows the
   pair that caused it by at least 32 valid pairs.
+* A CLIP_COUNT read that is compared, and every CLIP_COUNT write other than
+  09, is blocking and follows at least 10 idle stream cycles, since a pair
+  taken on core edge e is counted from edge e + 10 on. A 09 write is followed
+  by its 0c read with no other operation between them.
 * No blocking operation starts inside the gap-free window, and every stream
   cycle in it is valid.
