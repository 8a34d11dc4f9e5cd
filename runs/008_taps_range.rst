Run 8: the bench at TAPS = 4 and 6
==================================

The specification accepts TAPS from 3 to 6. The block is built at 3, and until
this run only that length had been simulated. ``make taps-range`` (commit
d34616e) copies the RTL into ``build/taps/N/rtl`` for N = 4 and 6, rewrites the
package's ``TAPS`` in the copy, writes the cases with
``model/gen_cases.py --taps N`` and plays all eight bench runs of
``design.json`` on them in the simulator. The committed RTL and
``tests/cases`` stay at TAPS = 3.

The bench gained two plusargs for this: ``+cases=DIR`` reads the cases from
another folder, and ``+taps=N`` makes the bench fail unless ID and the first
operation of every case give that TAPS. Without them every run is as before.
``signoff run --only design,bench`` at d34616e gave 14 of 14 and 12 of 12
items passed at TAPS = 3. The plusargs were seen to fail once each on the
TAPS = 3 copy: ``+taps=4`` on the regs run stops at
``ID gives TAPS = 3, expected 4``, and on the hold run with the committed cases
at ``tests/cases/hold/ops.hex does not start with a read of ID giving TAPS = 4``.

Results
-------

.. list-table:: ``make taps-range`` at d34616e, wall time per run
   :header-rows: 1

   * - Run
     - TAPS = 4
     - TAPS = 6
   * - test=workload
     - pass, 0.5 s
     - pass, 0.8 s
   * - test=segments
     - pass, 0.5 s
     - pass, 0.6 s
   * - test=hold
     - pass, 0.3 s
     - pass, 0.4 s
   * - test=regs
     - pass, 0.4 s
     - pass, 0.4 s
   * - test=core_reset
     - pass, 0.3 s
     - pass, 0.3 s
   * - test=axi_reset
     - pass, 0.2 s
     - pass, 0.3 s
   * - test=reset_sweep
     - pass, 0.6 s
     - pass, 0.6 s
   * - test=reset_both
     - pass, 0.2 s
     - pass, 0.3 s

The model's replay (``model/agrigento_model.py --taps N``) matched every
written case. The whole target took 11.9 s, with about 2 s per length for the
cases. The workload run printed ``FIGURE samples_per_cycle 2.000`` at both
lengths. The runs are short enough for CI, but the target is not part of
``make ci``. ``TAPS_RANGE=3`` writes cases identical to ``tests/cases`` byte
for byte, and all eight runs pass on them. ``TAPS_RANGE=5`` also passed all
eight runs (6.6 s), though 5 is not in the default range.

Mutant on the run-start mask
----------------------------

The mutants check of sign-off (``--only mutants``, commit d2980a2) still lists
this survivor at TAPS = 3:

.. code-block:: text

   note: survivor 3 (all): rtl/chan_rotator.sv:372: u_rotator.r_run_start stuck at 0

It was applied by hand to a copy of ``rtl/``, where
``r_run_start <= table_run_start;`` became ``r_run_start <= 1'b0;``, and the
copy was run through the same target with ``TAPS_RTL_DIR`` and ``TAPS_DIR``.
With the mutant the filterbank's frame count is never cleared at a run start
after the first, so every tap is enabled at once after a restart. At TAPS = 3
the taps reach back into the drain's two zero frames only. At 4 and 6 they
reach a frame of the previous run, and the first frame of the hold case's
second run (output frame 38) is wrong:

.. code-block:: text

   TAPS = 4: BENCH FAIL hold: beat 304 (frame 38): expected tuser 10 tdata 00000000, got tuser 10 tdata 0100ff01 (core cycle 3894, axi cycle 1947, 33853.983 ns)
   TAPS = 6: BENCH FAIL hold: beat 304 (frame 38): expected tuser 10 tdata 00000000, got tuser 10 tdata fdfe08fc (core cycle 4471, axi cycle 2235, 38870.998 ns)

.. list-table:: Mutant ``u_rotator.r_run_start`` stuck at 0
   :header-rows: 1

   * - TAPS
     - test=hold
     - Other seven runs
     - Target
   * - 3
     - pass (survives)
     - pass
     - pass
   * - 4
     - fail at beat 304
     - pass
     - fail, 1 run
   * - 6
     - fail at beat 304
     - pass
     - fail, 1 run

This is also the target's own failure on a bad input. A copy whose package
line no longer matches the rewrite stops the target at
``TAPS = 4 not set in .../chan_pkg.sv`` before any run.

Not checked
-----------

Only the RTL ran, in the simulator with seed 1. Verilator, the netlists,
coverage and sign-off's mutant draw were not run at TAPS = 4 or 6, nor were
synthesis, timing or the four-state check. The mutants check in sign-off runs
at TAPS = 3, where this mutant still survives.
