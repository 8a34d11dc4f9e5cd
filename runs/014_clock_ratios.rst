Run 14: the bench at other axi_clk ratios
=========================================

axi_clk is asynchronous to core_clk, yet every bench run of release 1.0
clocked it at 17.391 ns against 8.695 ns, a ratio that drifts about 1 ps a
cycle. At that ratio the acknowledge has always fallen through the bridge's
synchronizer by the time the next transfer can be taken, so the bridge's wait
for it (``!ack_seen`` in ``chan_axil_bridge``) was never exercised, and a
bridge without the wait passed every run. This run covers the change at
commits 6ffa176, 375a9c7, 2970d8b and 1f88ca2. No layout step ran.

Change
------

The bench takes the axi_clk period from ``+axi_period_ns`` (17.391 ns by
default) and its reset lengths from the minima in periods, 5 and 3 axi_clk
periods. ``test=ratio`` plays reset_both, regs, core_reset, axi_reset and
reset_sweep in turn, and it has three runs, at 8.695 ns (1:1), 12.437 ns
(1.43:1, no simple fraction) and 61.3 ns (about 7:1). The bench then has
eleven runs, one short of sign-off's limit of twelve, which leaves one for
release 1.1. The premise and TAPS targets pass each run's whole plusargs.

Results
-------

.. list-table:: at 1f88ca2
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass; 11 runs (at most 12); axi_clk applied at 8.695, 12.44, 17.39 and 61.3 ns; coverage 100% of lines and 99.2% of branches; mutants 28 of 30 and 19 of 20, the same three survivors
   * - bench time in Verilator, all runs
     - 4.38 s, against 1.47 s for the eight runs before; the three new runs take 0.69, 0.74 and 1.17 s
   * - sweep coverage
     - every half axi_clk cycle of a transfer at each ratio (0 to 23, 0 to 19 and 0 to 15 half cycles)
   * - ``signoff run --only faults``
     - pass: the bridge without the wait (``tests/faults/bridge_no_ack_wait.patch``) is caught by ``test=ratio,axi_period_ns=8.695``, "read presented with a write returned ffffffff, expected the new value"
   * - the same copy by hand
     - fails only the 1:1 run, and passes the other ten
   * - ``make premises``, ``make taps-range``
     - pass, with all eleven runs on the RTL and each broken copy tripping its check

Not checked here
----------------

The new runs were not simulated on netlists or from random starts in this
run. The full sign-off of run 16 does that. At 1:1 the two clocks keep one
phase, with axi_clk rising 0.65 ns ahead of core_clk, so that run has no
drift. The premise simulator's sweep reaches 0 to 25 half cycles at 1:1
where Verilator's reaches 0 to 23. Both pass, and the difference was not
looked into.
