Run 6: register pairing inside the FFT
======================================

Sign-off's rtl check compares the final routed netlist with the RTL, register
by register. Synthesis keeps every register's name and polarity, yet the
configuration listed ``u_fft.*`` under ``[[retimed]]``, so that the logic
behind the FFT's registers rested on random runs. With that entry removed, the
check failed on the layout of commit d2980a2:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 170 s
           fail registers: 180 of 4323 registers' next states differ from the RTL: u_fft.frame_bin[0], ...
           note: 1 registers of the final netlist have no partner: u_fft.valid_at[9]

The check's ``points.txt`` listed 171 registers whose next state differs
(``frame_bin``, ``frame_drain``, ``valid_at[1]`` to ``valid_at[8]`` and the
delay lines of stages 2 and 3), and ``x_valid``, ``x_frame_start``,
``x_drain`` and ``x_bin`` with no partner at all. Every one of them reads the
level valid ``valid_at``, which was an unpacked array ``[1:9]`` of single
bits. The check's RTL reader flattens such an array into a vector with element
9 at bit 0, while the netlist names each flop by its element. The netlist's
``valid_at[k]`` was therefore paired with level 9 - k of the RTL, and
``valid_at[9]`` met no name at all. The arrays of wider elements (``tag_at``,
``align_lane0_i``, the stage 1 delay lines) carry two indices in the netlist
and were paired correctly.

Commit 475fa4e writes ``valid_at``, ``tag_at``, ``align_lane0_i``,
``align_lane0_q`` and the stages' ``delay_i`` and ``delay_q`` as packed
vectors, which synthesis and the check number alike, and shifts each of them
in one process. Try 1 on that RTL passed with no ``[[retimed]]`` entry.
Commit d934112 then holds the two drain flags active low (``frame_drain_n``,
``x_drain_n``), so that they reset to zero and keep their RTL polarity in the
netlist. ``x_drain`` is their complement at the module's port. The check had
already paired the inverted flags in try 1, so this change is not needed for
pairing. It leaves the two stages of ``u_bridge.u_ack_sync`` as the only
registers stored inverted. The ``[[retimed]]`` entry is removed, and nothing
is added to ``signoff/pending``.

.. list-table:: rtl check on the final layout (``signoff run ... --only rtl``)
   :header-rows: 1

   * - Try
     - RTL
     - Retimed
     - Result
     - Registers
     - Points on random cycles
   * - before
     - d2980a2
     - ``u_fft.*``
     - PASS
     - 4,068 of 4,316 proved
     - 248 of 14,107
   * - 0
     - d2980a2
     - none
     - FAIL
     - 171 differ, 9 unmatched, 1 only in the netlist
     - not given (247 undecided)
   * - 1
     - 475fa4e
     - none
     - PASS
     - 4,067 of 4,315 proved
     - 248 of 14,104
   * - 2
     - d934112
     - none
     - PASS
     - 4,063 of 4,315 proved
     - 252 of 14,104

Every run had 223 of 223 outputs, 936 of 936 macro inputs and every clock and
reset proved, and the passing ones found 0 differences in 64 random runs of
20,000 cycles. The points left on random cycles are multiplier products that
the check's solver leaves undecided (``upper_i``, ``upper_q`` and ``sticky``
in ``u_fraction`` and the FFT twiddles, ``u_pfb.acc``, ``u_rotator.r_lane*``),
a few table and count registers, and no register without a partner. Try 2 was
run twice on the same layout with the same 252 points, so the four more than
in try 1 come from the rebuilt netlist (``u_fft.u_twiddle1_lane0.upper_i[12]``
and ``upper_q[12]``, two bits of ``u_rotator.table_phasor1``), none of them in
the changed logic.

The old and new ``chan_fft`` were also compared at their ports. Both were
joined in a miter with a shared reset in the first cycle, read by Yosys and
written as AIGER, and ABC's ``scorr`` reduced the miter's output to constant
zero (no latch and no gate left). The same miter failed on three altered
copies of the new RTL, at frames 3, 1 and 14 of the reduced miter: the stage 3
tag step changed from 1 to 2, ``x_drain_n`` reset to one, and the delay taps
after the first in stages 1 and 2 holding their value. A fourth copy, with
``frame_drain_n`` reset to one, was proved equal, because ``frame_drain_n`` is
always loaded before ``x_drain_n`` takes it. The miter is not part of the
repository.

At d934112 the sign-off bench passed all 8 runs, coverage gave 100% of lines
(632) and 99.2% of branches (257 of 259), and mutants 28 of 30 and 19 of 20,
with the three survivors that ``doc/verification.rst`` lists. ``make equiv``
proved the synthesized netlist, and the stitched netlist with ``scan_en`` held
low, equal to the RTL (exit 0). ``make four-state`` passed on the RTL and on
the final netlist.

The layout was rebuilt by ``make synth SYNTH_THREADS=4`` and ``make final
LAYOUT_THREADS=4`` only to feed the check, at 4 threads in place of the pinned
8, so its timing is not compared with run 5 and it has no row in the run
table. GDS, DRC, LVS, timing sign-off and the other checks were not run on it.
