Crossing premises: bench checks and the excepted endpoints
==========================================================

The bounds and hold cuts on the held request (``u_bridge.req_*``) and the held
response (``u_regs.rsp_rdata_q``, ``rsp_err_q``) rest on two premises that
nothing checked: each set stays still while the other clock reads it. The
exact rules, by clock, are in ``doc/implementation.rst`` (Register port
crossing). ``tb/crossing_premises.sv`` now checks them, and ``make premises``
(commit 5ff6771) runs the eight bench runs with the checks on the RTL, then on
three copies of the RTL that a patch in ``tests/premises`` breaks.

The checks were first added, uncommitted, to the bench files of
``design.json``. Sign-off's
design check refused them, since they bind into two modules of the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/crossing_premises.sv:67 bind chan_axil_bridge, tb/crossing_premises.sv:78 bind chan_regs

A second bench in the sign-off configuration (4b19bb8) passed, but its mutant
runs simulate the design flattened into one module, where both binds found no
module and were dropped without a warning, so it was taken out again
(cfb5c5e). The checks run only in ``make premises``, which CI now calls.

Failing runs
------------

``make premises`` at commit 5721586, seed 1. All eight runs pass on the RTL,
and every broken copy fails its check:

.. code-block:: text

   premises: request_reload_at_ack trips u_request_premise in workload segments hold regs core_reset axi_reset reset_sweep reset_both
     ERROR: tb/crossing_premises.sv:25: crossing premise: agrigento_chan_tb.dut.u_bridge.u_request_premise:
     request registers changed from 90000000000f to 00200000000f while req or ack was high
   premises: response_early_table_ack trips u_response_premise in workload segments hold regs
     ERROR: tb/crossing_premises.sv:55: crossing premise: agrigento_chan_tb.dut.u_regs.u_response_premise:
     response registers changed from 000000000 to 008bc0184 while ack was high or no request was pending
   premises: response_reload_while_ack trips u_response_premise in workload segments hold regs core_reset axi_reset reset_sweep reset_both
     ERROR: tb/crossing_premises.sv:55: crossing premise: agrigento_chan_tb.dut.u_regs.u_response_premise:
     response registers changed from 000000000 to 0000000ff while ack was high or no request was pending
   PREMISES PASS

In the first message, on the edge that drops req, a write to 0x400 (the first
filter coefficient) turns into a read of 0x008, the address that the read
address bus still held. Built by hand with sign-off's Verilator options,
``test=axi_reset`` on the copies of ``request_reload_at_ack`` and
``response_reload_while_ack`` stops at the same checks:

.. code-block:: text

   [838.000 ns] %Error: crossing_premises.sv:25: Assertion failed in agrigento_chan_tb.dut.u_bridge.u_request_premise: ...
   [1100.000 ns] %Error: crossing_premises.sv:55: Assertion failed in agrigento_chan_tb.dut.u_regs.u_response_premise: ...

A copy that drops the acknowledge from the bridge's port check
(``port_open = idle & core_ready``) was given to the target once, and the
target failed with ``NOT CAUGHT by u_request_premise in any run``, as it must.
That copy is not kept: see below.

Sign-off
--------

``signoff run signoff/agrigento_chan.toml -j 4 --only design,bench,coverage,mutants --out build/sg_bench``
at commit 5ff6771, with the configuration as it is now:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  mutants      2 of 2 items passed, 268 s
           note: survivor 3 (all): rtl/chan_rotator.sv:372: u_rotator.r_run_start stuck at 0
           note: survivor 19 (all): rtl/chan_sram_1p.sv:16: '~we' stuck at 1, in the logic of u_fraction.u_table_1.rdata
           note: survivor 100 (control): rtl/chan_regs.sv:206: '!table_read' stuck at 1 in 'access & !table_read', in the logic of u_regs.ack_q
   SIGNOFF PARTIAL agrigento_chan (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - checks of the crossing premises
     - none
     - two, in all eight runs of ``make premises``
   * - broken copies failed by them
     - none
     - 3 of 3, two of them passed by the bench alone in every run
   * - lines, branches (sign-off)
     - 100%, 99.2%
     - 100%, 99.2%
   * - mutants, all and control (sign-off)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - survivor 100 (table read acknowledged early)
     - shown by no test
     - failed by the response check, outside sign-off

Excepted endpoints
------------------

``make exception-cover`` at commit 7cfca47, with ``COVER_DEF`` and
``COVER_SPEF`` naming copies of run 5's DEF and SPEF (the DEF whose sha256
begins ea111b86, as in that sign-off's inputs), took 1.5 minutes. The main build's ``final`` folder had by then been rebuilt
from a later commit, so the copy of run 5 kept beside it was used.

.. code-block:: text

   mode func: total 1984 endpoints over the exceptions, 992 distinct
   paths launched and captured by one clock: 0
   mode shift: total 1974 endpoints over the exceptions, 987 distinct
   paths launched and captured by one clock: 0
   all modes: 3958 excepted endpoints

The total equals ``runs/signoff.csv``; the share of each line is in
``doc/implementation.rst`` (Timing exceptions).

Not checked
-----------

* The checks run in zero-delay simulation on the RTL, at the bench's clock
  periods only, and at seed 1. Gate-level runs, sign-off's bench and its
  mutant runs do not carry them.
* At these periods the acknowledge has always fallen before the bridge could
  accept the next transfer, so the bridge's wait for its synchronized ack
  (``!ack_seen`` in ``port_open``) is never needed: without it the bench and
  both checks pass. With ``+period_ns=30`` the same copy fails the request
  check and the bench. No run at another clock ratio is part of the bench.
* Shift mode and the scan paths are not simulated. Whether a register that the
  held request reaches while the handshake is idle goes metastable is not a
  question for these checks; its enable is low then.
