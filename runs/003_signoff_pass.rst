Run 3: whole sign-off passes
============================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from an empty build
folder at commit ad0b3ce (RTL unchanged since 9b56fe4's bench and the RTL of
86b3982 with TAPS = 3) and ran the whole sign-off and the project's own
scripts. The only change from run 2 was the centred Metal5 straps (7e6a3f3).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1151 s
   PASS  slack        42 of 42 items passed, 272 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  lvs          11 of 11 items passed, 433 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS agrigento_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   scan: PASS, 10289 bits through 8 chains
   model loop: u_model.d1[1] to u_model.d1[71], slack 1.481 ns at the slow corner
   loop check: PASS
   check_floorplan: all passed on build/agrigento_chan/stitch/agrigento_chan.def
   FOUR_STATE PASS   (RTL, and the final netlist)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - DRC markers (M5.b)
     - 235
     - 0
   * - setup slack, func, slow / typ / fast (ns)
     - +1.548 / +3.332 / +3.608
     - +1.423 / +3.327 / +3.604
   * - hold slack, func, slow / typ / fast (ns)
     - +0.294 / +0.161 / +0.091
     - +0.287 / +0.188 / +0.108
   * - setup slack, shift, slow / fast (ns)
     - +1.843 / +6.072
     - +1.814 / +6.096
   * - placed cells, utilization
     - 36,842, 59.3%
     - 36,572, 59.1%
   * - power, of which clock and SRAM (mW)
     - 40.8
     - 40.6, 7.0, 7.9
   * - static IR drop, fed over every TopMetal1 strap
     - 0.18%
     - 0.14% (1.7 mV)
   * - skew, port skew, clock-pin slew
     - 214 ps, 99 ps, 87 ps
     - 229 ps, 102 ps, 86 ps
   * - wire length, vias
     - 1.80 m
     - 1.80 m, 274,417

TNS is zero in every mode and corner. The clock trees from the project's own
report (``make skew``), slow corner:

.. code-block:: text

   clock     mode  corner  registers  insertion min/mean/max  skew   port spread  SRAMs early (ns)
   core_clk  func  slow    4219       1.365 1.518 1.693       0.131  0.078        0.677 0.676 0.683 0.683
   axi_clk   func  slow    92         0.820 0.909 0.994       0.035  0.020

The placed-cell count of sign-off (36,572) includes the clock tree (1,603
buffers), the 420 scan lockup latches with their tie cells, the port buffers
and the hold and repair buffers; the count after placement and before them
was 32,514 (run 2 of the placement, 6eedc6f).

Not covered by this run: the static IR drop fed only where the chip's
TopMetal2 straps cross the block's TopMetal1 straps (this run fed every strap
over its length), and no [[goal]] yet holds the frozen outline.
