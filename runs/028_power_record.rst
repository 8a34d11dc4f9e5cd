Runs 27 and 28: release 1.5 laid out, its changes measured one by one, signed off and recorded
============================================================================================

Release 1.5's first layout (trial A, commit b00c8d6's flow with an earlier
form of the delay buffer that registered all 32 bits of the word) drew
42.628 mW, 0.13 mW above the goal, with the stock clock tree. The floorplan
check failed it at 53.02%, since the word register and the delay buffer's
gates took most of the 3,300 um2 left. The first half then went to the macro
straight from its holding register, which took the floorplan to 52.96%
(trial B, 42.649 mW with the stock tree).

Each change was then measured in a layout of its own, all through the same
flow at three threads, with sign-off's power check on the DEF before the
recovery stage (route) and after it (final):

.. list-table:: Trials (sign-off power at the typical corner over 352,960.631 ns)
   :header-rows: 1

   * - Trial
     - Sources
     - Clock tree
     - Route (mW)
     - Final (mW)
   * - fold
     - mute folded, spares tied, no power change
     - stock
     - 47.140
     - 47.130
   * - B
     - with both bank changes and the delay buffer's enables
     - stock
     - 42.703
     - 42.649
   * - B, tree
     - as B
     - ``-no_insertion_delay``, axi_clk built again
     - 41.885
     - 41.885
   * - run 27
     - as B with the fraction unit's enables (``power/power.patch`` at b00c8d6)
     - as above
     -
     - 41.682

Between fold and B the macros fell from 9.364 to 5.668 mW, the registers from
21.507 to 20.868 mW and the logic by 0.12 mW. Sign-off counts a bank port at
the square of its enable duty, so halving the writes and quartering the
reads took 3.70 mW against the 3.01 mW predicted from the pin states' energy
(record 027), the rest from the mask and data pins that no longer toggle on
every pair.

Clock tree trials
-----------------

.. list-table:: Trials of the tree on B's sources (final layout)
   :header-rows: 1

   * - Setting
     - Power (mW)
     - Result
   * - stock, ``-max_skew`` 0.15
     - 42.649
     - passes
   * - ``-max_skew`` 0.3
     - 42.649
     - the same tree
   * - ``-no_inverters``
     - 42.691
     - more buffers
   * - ``-no_insertion_delay``
     - 41.816
     - fails port skew: 0.567 ns on axi_clk against 0.522 ns (u_bridge.resp_err_q at 0.212 ns, mean 0.780 ns, 6 of 85 port registers)
   * - ``-no_insertion_delay``, axi_clk built again with the defaults
     - 41.885
     - passes slack, clocks and electrical
   * - trees on the clock ports alone (``-clk_nets``)
     - not measured
     - setup -3.565 ns after the route, and the recovery stage stopped at its floor
   * - each gate driving its registers, the cells below it removed (reach 60, 120, 200 and 1,000 um)
     - 42.455 to 41.825
     - at 120 um, 230 clock pins over 150 ps at the typical corner (179.3 ps at u_regs ... byte_q[4]); with a bound of 0.15 or 0.17 ns on the slow corner's slew only 6 or 2 gates qualified (42.661 and 42.785 mW), so the step was dropped

Synthesis puts at most six registers behind each gate, and the gate's drive
of 1 reaches 150 ps at the typical corner at about 35 fF: eight clock pins
already carry 20 to 24 fF. The tree builder's cell below each gate is
therefore needed, and the saving comes from balancing at the gates' clock
pins instead.

Recovery
--------

The recovery stage resized 901 cells and routed 1,461 nets again in run 27,
and setup went from +0.211 ns to +0.194 ns at the flow's parasitics and from
+1.549 ns to +1.038 ns in shift mode. It saved 0.010 mW on fold's layout,
0.054 mW on B's and nothing measurable on the final one, against 0.3 mW
predicted. The logic's power is mostly switching of wires and pins that the
smaller cells barely change. The stage is kept for its area and since it
costs no slack below its floor.

Run 27 and run 28
-----------------

Run 27 signed off release 1.5 at b00c8d6 with every check passing but the
record, which had no row yet. Run 28 repeated it with ``--record`` on the
same layout and wrote the rows of ``agrigento_chan_power`` into
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS agrigento_chan_power: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.4 (run 26) and release 1.5 (runs 27 and 28)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - power_mw
     - 47.244
     - 41.682
   * - clock, sequential, combinational, macros (mW)
     - 8.224, 21.507, 8.149, 9.364
     - 7.417, 20.431, 8.166, 5.668
   * - internal, switching, leakage (mW)
     - 35.291, 11.904, 0.049
     - 29.569, 12.064, 0.048
   * - workload_ns, workload_energy_nj
     - 352,960.631, 16,675.4
     - 352,960.631, 14,712.0
   * - delay banks, phase tables (mW)
     - 4.173, 5.192
     - 0.477, 5.191
   * - ungated registers
     - 1,641 of 4,406 (13.43 mW)
     - 1,219 of 4,427 (10.57 mW)
   * - setup func, setup shift, hold (ns)
     - +0.390, +1.054, +0.102
     - +0.262, +0.972, +0.091
   * - clock skew and port skew (ns)
     - 0.222, 0.177
     - 0.828, 0.483
   * - cells, utilization at the floorplan and final
     - 35,841, 52.82%, 58.9%
     - 36,071, 52.96%, 59.1%
   * - IR drop, DRC, LVS
     - 0.25%, 0, clean
     - 0.28%, 0, clean

Own scripts
-----------

``make power-checks`` passed every part on run 27's files: eight chains of
544 and 543 registers shift through, the four-state run on the final netlist
passed, the model loop has +0.586 ns (u_model.p1[1] to u_model.p1[71]), the
bank read +0.326 ns at the flow's parasitics, the floorplan check 52.96%, the
crossing premises passed at 7.143 ns, the views read back within 22 ps at
both corners, 38 spare clusters are tied with every cell within 200 um of one,
and the abstract equals release 1.4's by pin name apart from obstructions and
the antenna figures of 408 pins. ``make power-mutants`` caught all nine
deliberate bugs after the unpatched copy passed the twelve runs and the
memory case. Every earlier release was rebuilt by make after the flow's scripts
changed (the clock tree and finish steps and the metal stage's report) and
came out byte for byte as in run 26:

.. code-block:: text

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def

The last is run 27's release 1.5 layout.

CI
--

``make ci`` through ``.ci/run`` on a clean clone of 014f494 with an empty
build folder and an empty HOME took 20.9 minutes and passed. It ran release
1.5's lock (not applicable outside the project's tree), design, bench,
coverage and mutant checks, the nine deliberate bugs with the memory case,
the flow through stitching with the early check, the equivalence of the
stitched netlist (exit 0) and the floorplan check, in place of release 1.3's
early check and equivalence, which moved to ``make signoff``.

Left open
---------

The port skew in shift mode, 0.483 ns against 0.5 ns, has 17 ps to spare,
because every register is a port register in shift mode and the gated ones
come about 0.4 ns after the free ones. The power is 0.82 mW under its goal.
The FFT's, the model's and the input's stage registers stay ungated for want
of area.
