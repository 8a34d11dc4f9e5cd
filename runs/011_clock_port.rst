Run 11: the SRAM clock taps off the clock port
==============================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
commit aa0c500. It took 27 minutes, gave SIGNOFF PASS with 29 checks passing,
renewed the record, and every own script passed.

Cause
-----

The clock tree step moves each SRAM's clock pin up the tree, behind a buffer
of its own, to the net that arrives nearest 0.6 ns before the mean. Once the
scan chains lost their lockup latches the tree was shallower, and for the two
phase tables on the east edge the nearest net became the core_clk port's own
net. Their buffers hung about 1.4 mm of wire on the block's clock pin. The
slow timing view then gave core_clk a pin capacitance of 0.2376 pF, and the
view's clock-to-output arcs were 60 to 77 ps off the routed block. In run 10
a second error, the hand-off constraints' reference pin chosen at the slow
corner from estimates, happened to cancel the first, so the view read-back
passed there. Record 009 has the search in full.

Fix
---

The SRAM clock buffers are tapped no higher than the root buffer's output
(``flow/cts.tcl``), and the session that writes the hand-off constraints
reads the parasitics first and loads both corners (``flow/views.tcl``).

.. list-table:: Runs 10 and 11
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - core_clk pin capacitance in the slow view
     - 0.2376 pF
     - 0.0194 pF
   * - core_clk insertion at slow, min / mean / max (ns)
     - 1.379 / 1.524 / 1.700
     - 1.206 / 1.343 / 1.505
   * - phase tables' clock pins at slow (ns)
     - 0.907, 0.920
     - 0.792, 0.797
   * - setup WNS func, slow / typical / fast (ns)
     - +1.456 / +3.407 / +3.653
     - +1.462 / +3.416 / +3.654
   * - setup WNS shift, slow (ns)
     - +2.020
     - +2.098
   * - hold WNS, slow / typical / fast (ns)
     - +0.276 / +0.175 / +0.103
     - +0.284 / +0.180 / +0.105
   * - model loop, routed, slow (ns)
     - +1.673
     - +1.750
   * - placed cells, standard-cell area
     - 34,522, 563,645 um2
     - 34,516, 564,088 um2
   * - power, IR drop VDD / VSS
     - 39.0 mW, 0.16% / 0.16%
     - 39.1 mW, 0.15% / 0.16%
   * - clock skew, port skew, clock-pin slew
     - 141 ps, 86 ps, 79 ps
     - 137 ps, 80 ps, 90 ps
   * - largest port difference of the timing views, core_clk / axi_clk
     - 19 / 11 ps, with the two errors cancelling
     - 4 / 11 ps

The placement is the same in both runs (the placed DEFs are equal), so the
placed figures of ``doc/implementation.rst`` hold for both. The worst paths of
the released layout are in record 012.
