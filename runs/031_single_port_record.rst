Run 31: release 1.6 signed off and recorded, against release 1.5
=================================================================

Run 31 signed off release 1.6's second layout with ``--record`` and wrote the
rows of ``agrigento_chan_1p`` into ``runs/signoff.csv``. The layout is the
flow's output for the sources and settings of commit 633a7d5, rebuilt byte
for byte by the clean clone of record 030 (DEF 0b74da28...). The sign-off took
21 minutes at eight cores.

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS agrigento_chan_1p: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.5 and release 1.6
---------------------------

Release 1.5's figures are those of run 28 (its sign-off with ``--record``),
repeated by run 29. Model loop and bank read are the own scripts' figures at
the flow's parasitics. The macro accesses come from the workload run with
the activity monitor (``make single-port-predict``) over its 49,406 counted
cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - die (um, um2)
     - 1,655.94 x 1,103.96, 1,828,092
     - 1,545.06 x 1,030.04, 1,591,474
   * - macro area, standard-cell area (um2)
     - 460,740, 584,553
     - 318,880, 589,477
   * - utilization at the floorplan and final
     - 52.96%, 59.1%
     - 52.00%, 59.2%
   * - placed cells, registers
     - 36,071, 4,426
     - 36,129, 4,475
   * - power (mW)
     - 41.682
     - 41.768
   * - clock, sequential, combinational, macros (mW)
     - 7.417, 20.431, 8.166, 5.668
     - 7.220, 20.556, 8.049, 5.942
   * - internal, switching, leakage (mW)
     - 29.569, 12.064, 0.048
     - 29.899, 11.826, 0.043
   * - workload_ns, workload_energy_nj
     - 352,960.631, 14,712.0
     - 352,960.631, 14,742.4
   * - delay banks, phase tables (mW)
     - 0.477, 5.191
     - 0.751, 5.191
   * - each bank's accesses
     - port A: 6,245 writes (MEN 12.64%); port B: 6,246 reads (MEN 12.64%)
     - 6,245 writes and 6,246 reads on one port (MEN 25.28%), 1,106 writes after a wait of one cycle, no write-through
   * - setup func, setup shift, hold (ns)
     - +0.262, +0.972, +0.091
     - +0.229, +1.214, +0.104
   * - model loop, bank read (ns)
     - +0.586, +0.326
     - +0.682, +0.691
   * - clock skew, port skew (ns)
     - 0.828, 0.483
     - 0.667, 0.406
   * - wire length (um)
     - 1,837,200
     - 1,739,649
   * - IR drop, DRC, LVS
     - 0.28%, 0, clean
     - 0.21%, 0, clean

Both goals of the smaller slot are met: die_area_um2 is 1,591,474 against at
most 1,620,000, and power_mw 41.768 against at most 42.5. The banks cost
0.274 mW more than release 1.5's, as predicted in sign-off's terms before the
layout (0.748 mW for both, measured 0.748 mW, review row D2). The clock tree,
registers and logic together drew 0.19 mW less.

Own scripts
-----------

``make single-port-checks`` passed every part on run 31's files: eight chains
of 551 and 550 registers shift through, the four-state run on the final
netlist passed, the model loop has +0.682 ns (u_model.p1[0] to u_model.p[79]),
the bank read +0.691 ns (u_delay.u_bank_odd to word_odd[17], its clock
0.449 ns into the tree), the floorplan check 52.00%, the crossing premises
passed at 7.143 ns, the views read back within 12.3 ps at both corners, 34
spare clusters are tied with every cell within 193.5 um of one, and the
abstract has release 1.5's 473 signal pins on the same edges in the same
order. ``make single-port-mutants`` caught all 15 deliberate bugs after the
unpatched copy passed the twelve runs and both memory cases.

The views read-back first failed on run 31's views, with every axi_clk port
47 ps and every core_clk port 27 ps apart between the model and the flat
block at the slow corner. The model's session counted the budgets from the
hand-off constraints' reference pins, chosen near the mean at both corners,
and the block's session from the register nearest the slow corner's mean
alone, which on axi_clk arrives 45.5 ps later. The block's session now takes
the hand-off constraints too and reports each reference pin's offset
(commit b142045). Every port then agreed within 12.3 ps.

Left open
---------

Sign-off's mutant check leaves survivors 3 (``u_rotator.r_run_start``, as in
every release) and 104 (the table read acknowledge, release 1.5's survivor
102), with the reasons in the verification plan, and survivor 95, which the
assertion catches in the bench runs (``load_on_first_half.patch``). The
control mutants score 90%, against 95% for release 1.5 and a bar of 70%.
