Runs 4 and 5: sign-off with the chip's feed points and the frozen outline
=========================================================================

Run 4 (commit 63a8b3d) added the frozen outline as a goal on the die area and
fed the static IR-drop check only where the chip's TopMetal2 straps, a pair
every 200 um, cross the block's TopMetal1 straps (96 points on VDD, 85 on
VSS). It gave SIGNOFF PASS with 30 checks passing and the record of run 3
matched. A clean-clone run of ``.ci/run`` then failed its flow check on 3,426
open supply pins of the cells that stitching adds (scan buffers, lockup
latches, tie cells), which only the routing stage had joined. Stitching now
runs ``global_connect`` itself (46c22b5), and run 5 rebuilt everything from an
empty build folder at that commit.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS agrigento_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

   scan: PASS, 10289 bits through 8 chains
   model loop: u_model.d1[1] to u_model.d1[71], slack 1.577 ns at the slow corner
   FOUR_STATE PASS (RTL and final netlist); check_floorplan: all passed

.. list-table:: Run 5, per mode and corner (TNS is zero everywhere)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow_1p08V_125C
     - +1.436
     - +0.283
   * - func
     - typ_1p20V_25C
     - +3.365
     - +0.183
   * - func
     - fast_1p32V_m40C
     - +3.639
     - +0.105
   * - shift
     - slow_1p08V_125C
     - +1.982
     - +0.283
   * - shift
     - typ_1p20V_25C
     - +4.633
     - +0.183
   * - shift
     - fast_1p32V_m40C
     - +6.114
     - +0.105

.. list-table:: Run 5, other figures
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, standard-cell area, utilization
     - 36,842, 585,414 um2, 59.2%
   * - die
     - 1,655.94 x 1,103.96 um (1,828,092 um2)
   * - DRC, router violations, LVS, antennas
     - 0, 0, clean, clean
   * - power (workload, typical corner)
     - 40.6 mW
   * - static IR drop at the chip's feed points
     - 0.14% VDD, 0.17% VSS (1.99 mV)
   * - skew, port skew, clock-pin slew
     - 223 ps, 98 ps, 84 ps
   * - core_clk insertion at slow (min / mean / max), SRAM clocks early
     - 1.365 / 1.515 / 1.686 ns, 0.68 to 0.69 ns
   * - mutants, coverage
     - 28 of 30 and 19 of 20; lines 100%, branches 99.2%

The clean-clone CI run (``.ci/run`` with an empty HOME) passed at 46c22b5 in
2 minutes 45 seconds. The clone stood outside the project's folder, where the
locked limits are not found, so its lock check printed not applicable there.
