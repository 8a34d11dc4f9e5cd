Run 34: release 1.7 signed off and recorded, against release 1.6
================================================================

Run 34 signed off release 1.7's layout with ``--record`` and wrote the rows
of ``agrigento_chan_mbist`` into ``runs/signoff.csv``. The layout is the
flow's output for the sources and settings of commit 8079783 (DEF
c5dd1c06...), the one that run 33 signed off. The sign-off took 22 minutes
at eight cores, beside a CI run.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS agrigento_chan_mbist: 30 passed; not applicable: rebuilt, levels, faults, record

The own scripts passed on the same files: ``make mbist-checks`` (scan shift
of 8,990 bits through eight chains, four-state run on the final netlist,
skew, model loop, bank read, table read, floorplan and scan check, premises
at 7.143 ns, views read back within 17.2 ps at both corners, 4,208 excepted
endpoints, spare report and the abstract against release 1.6's), ``make
mbist-faults`` (38 runs), ``make mbist-bugs`` (seven bugs) and ``make
mbist-mutants`` (fourteen bank bugs).

Release 1.6 and release 1.7
---------------------------

Release 1.6's figures are those of run 31. Model loop, bank read, table read
and the test's paths are the own report's figures at the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - die, core
     - 1,545.06 x 1,030.04 um, 1,533,317 um2
     - the same
   * - synthesis area with macros
     - 797,158 um2
     - 810,792 um2 (13,634 um2 added)
   * - standard-cell area, placed cells
     - 589,477 um2, 36,129
     - 602,667 um2, 37,546
   * - utilization at the floorplan and final
     - 52.00%, 59.2%
     - 52.89%, 60.1%
   * - setup, func, slow corner
     - +0.229 ns
     - +0.267 ns
   * - setup, shift mode
     - +1.214 ns
     - +0.953 ns
   * - hold, fast corner
     - +0.104 ns
     - +0.111 ns
   * - model loop
     - +0.682 ns
     - +0.518 ns
   * - bank read
     - +0.691 ns
     - +0.551 ns
   * - table read
     - +0.181 ns
     - +0.218 ns
   * - self-test access, compare
     - none
     - +1.244 ns, +0.882 ns
   * - port skew (sign-off, shift mode)
     - 0.406 ns
     - 0.377 ns
   * - clock skew, clock-pin slew
     - 0.667 ns, 71 ps
     - 0.619 ns, 80 ps
   * - static drop, worst rail
     - 0.21%
     - 0.29%
   * - clock network power
     - 7.220 mW
     - 7.257 mW
   * - sequential power
     - 20.556 mW
     - 20.551 mW
   * - combinational power
     - 8.049 mW
     - 8.276 mW
   * - macro power
     - 5.942 mW
     - 5.942 mW
   * - power, workload (352,960.631 ns)
     - 41.768 mW (14,742 nJ)
     - 42.026 mW (14,834 nJ), goal at most 42.5 mW
   * - coverage, lines and branches
     - 99.7%, 99.0%
     - 98.6%, 98.4%
   * - mutants, all and control
     - 96.7%, 90%
     - 93.3%, 90%

The added power was predicted at +0.032 mW from the two synthesized
netlists and the workload's activity with no layout (``make mbist-predict``)
and measured at +0.258 mW. By unit, the sequencer and compares take
0.090 mW, the delay buffer 0.072 mW and the fraction unit 0.040 mW more,
where the arms and the compares load the function's nets and their wires,
which the prediction leaves out, and the clock tree 0.037 mW. The filterbank
(+0.063 mW) and the model unit (-0.034 mW), which the patch does not touch,
show how much a new placement moves a unit's power.

A test takes 10,243 core cycles from the start to done, 73.16 us at
140 MHz.
