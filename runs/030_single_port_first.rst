Run 30: release 1.6's first layout
==================================

Release 1.6's first netlist (30,925 cells before placement) came from the
sources of commit 633a7d5. With release 1.5's spare grid of 8 x 6 places the
floorplan found 40 places for the 38 clusters of the RTL, since the smaller
core leaves more grid places clear of the macros. A grid of 7 x 6 with two
places in the delay channel gave 32 + 2 places, so the patch sets 34 clusters,
and the outline was derived from that netlist: 478,412 um2 of cells and
318,880 um2 of macros at 52% give a die of 1,545.06 x 1,030.04 um, frozen with
the RTL.

The first layout met timing on its first route: setup +0.175 ns at the flow's
parasitics, hold +0.099 ns. Run 30 was its sign-off, at 22 minutes:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  power        4 of 4 items passed, 685 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  goals        5 of 5 items passed, 0 s
   error drop/VDD: power.sources: ['TopMetal1', 85.08, 1050.0] lies on no wire of VDD
   error drop/VSS: power.sources: ['TopMetal1', 1535.08, 150.0] lies on no wire of VSS
   error run: runs/signoff.csv has no row for agrigento_chan_1p: run once with --record, and commit it
   SIGNOFF FAIL agrigento_chan_1p (not signed off): 29 passed; failed: ir, record

The IR check failed because the configuration took the feed points of the
old outline from the common file, some of them above the new die or beyond
its last strap. The feeds now stand in one file for each outline
(``signoff/agrigento_chan_supply.toml`` for releases 1.0 to 1.5,
``signoff/agrigento_chan_1p_supply.toml`` for 1.6), both listed by
``flow/power_sources.py``. The record row was written by run 31.

Port skew
---------

Run 30 gave a shift-mode port skew of 0.497 ns at sign-off, 3 ps from the
bound, with 0.483 ns in the own report. Every register is a port register in
shift mode, and a dump of the slow corner's clock arrivals showed three
groups: 1,207 free registers at about 1.06 ns, 2,410 behind a gate with one
level of tree at about 1.42 ns, and the 530 registers behind the source's
two wide gates, ``u_regs.u_snap_gate`` and ``u_pfb.u_coef_gate``, with four
levels behind each, at 1.78 to 1.85 ns against a mean of 1.371 ns. Moving
those two gates up the tree (``clock_gates_early`` in
``single_port/settings.tcl``) took the port skew to 0.406 ns at sign-off in
run 31, with the clock power 0.03 mW higher.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
   * - port skew, shift mode (sign-off)
     - 0.497 ns
     - 0.406 ns
   * - clock skew (sign-off)
     - 0.835 ns
     - 0.667 ns
   * - setup func, setup shift, hold
     - +0.212, +0.965, +0.109 ns
     - +0.229, +1.214, +0.104 ns
   * - power
     - 41.657 mW
     - 41.768 mW

Rebuilds
--------

A clean clone of 10b2e42 with an empty build folder built all seven layouts
with the changed flow scripts (the floorplan's pin order and bank master,
the clock gates moved up the tree, the pictures' scale) in 5.1 minutes
at eight threads. Releases 1.0 to 1.5 came out byte for byte as in run 29,
and release 1.6 as in run 31:

.. code-block:: text

   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def
   0b74da2825a9c03d61847b30855ecf6a389598ef707e915ea9db48c08fb1ecd6  agrigento_chan_1p/final/agrigento_chan.def

CI
--

``make ci`` through ``.ci/run`` on a clean clone of 15a4bef with an empty build
folder and an empty HOME took 21.6 minutes and passed. It ran release 1.6's
lock (not applicable outside the project's tree), design, bench, coverage and
mutant checks, its 15 deliberate bugs with both memory cases, its flow
through stitching with the early check, the equivalence of the stitched
netlist (exit 0) and the floorplan check, in place of release 1.5's flow,
early check, equivalence and floorplan check, which moved to ``make
signoff``. Release 1.5's lock, design, bench, coverage and mutant checks and
its deliberate bugs stay in CI.
