Run 38: release 1.8 signed off with a record, and its power during a test
=========================================================================

Run 38 signed off release 1.8's layout (DEF 018d30a5...) with ``--record``
at eight cores in 29 minutes, while other jobs shared the machine, and wrote
its 14 rows to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  bench        16 of 16 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 1669 s
   PASS  rtl          7 of 7 items passed, 1752 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=42.031 period_ns=7.143 setup_slack_ns=0.25774 hold_slack_ns=0.11073 timed_endpoints=28851 ...
   SIGNOFF PASS agrigento_chan_retention: 30 passed; not applicable: rebuilt, levels, faults, record

equiv compared the final netlist with release 1.7's synthesized netlist and
the stage's 98 edits replayed on it (28 outputs, 60 connections, 5 load
transfers; the 5 scan links and the 2 scan enables left out), and rtl the
final netlist with the patched RTL, with nothing undecided. frozen found no
cell added, removed, moved or resized and 84 nets rerouted, and the goal on
cells_added holds. ``make retention-checks`` then passed every part on the
same layout but its floorplan check, which stopped on chain 6: on the routed
layout the chain's last register reaches scan_out through a delay cell of
the hold repair, which the check did not follow. It follows such cells now,
and ``make retention-floorplan`` passed alone. ``make retention-faults
retention-bugs`` passed.

Test-mode power
---------------

The second configuration, ``signoff/agrigento_chan_retention_test.toml``,
takes the same files with the segments run's unpaused self-test as the
workload (400 to 73,300 ns, core edges 46 to 10,280 at 7.143 ns), and ran
``--only power,ir`` at four cores:

.. code-block:: text

   PASS  power        4 of 4 items passed, 398 s
           note: activity is counted from 400 to 73300 ns of the run's 321989
   PASS  ir           2 of 2 items passed, 577 s
   figures: power_mw=37.055
   SIGNOFF PARTIAL agrigento_chan_retention_test (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Typical corner
     - Workload, self-test idle
     - Unpaused self-test
   * - total
     - 42.031 mW
     - 37.055 mW
   * - macros
     - 5.942 mW
     - 18.724 mW
   * - clock network
     - 7.261 mW
     - 5.290 mW
   * - sequential
     - 20.551 mW
     - 10.574 mW
   * - combinational
     - 8.277 mW
     - 2.467 mW
   * - static drop, worst rail
     - 0.29% (3.45 mV)
     - 0.26% (3.16 mV)

During the test every macro is accessed in every cycle, so the macros draw
three times the workload's figure, while the datapath is held and its
registers and clock gates idle. A pause itself was not measured; no macro is
accessed then.

Release 1.7 against release 1.8
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (run 34)
     - Release 1.8 (run 38)
   * - setup func, setup shift, hold (sign-off)
     - +0.267, +0.953, +0.111 ns
     - +0.258, +0.564, +0.111 ns
   * - model loop, bank read, table read (flow's parasitics)
     - +0.518, +0.551, +0.218 ns
     - +0.500, +0.551, +0.218 ns
   * - self-test access, compare (flow's parasitics)
     - +1.244, +0.882 ns
     - +0.721, +0.883 ns
   * - spares used
     - none
     - 28 in clusters 11 (19 um from the stepping registers), 10 (148 um) and 5 (77 um from the status decode and response register)
   * - nets routed again
     - not applicable
     - 85 (70 touched, 15 over a touched pin); sign-off counts 84
   * - mask layers changed
     - not applicable
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - power at the workload, static drop
     - 42.026 mW, 0.29%
     - 42.031 mW, 0.29%
   * - power and static drop during a self-test
     - not measured
     - 37.055 mW, 0.26%

The shift mode's worst path is now the MBIST_STATUS read through the
read-back into response bit 2, whose D net now goes by cluster 5, 312 um from
the register, against the 7.143 ns crossing bound. The access path carries
the stepping gate's three cells. Every other path keeps release 1.7's cells
and wires, apart from the 15 nets routed again around the used pins, among
them one of the model loop's (``u_model.p[53]``, 18 ps).
