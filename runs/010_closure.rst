Run 10: closure of the signed-off layout
=======================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
commit 8d0733c. It took 28.5 minutes. The verdict was SIGNOFF PASS, with 29
checks passing, and the record was renewed. Every own script passed: the scan
shift, skew report, model loop, four-state check on the RTL and on the final
netlist, floorplan check, crossing premises, the bench at TAPS = 4 and 6, the
view read-back and the exception count.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 920 s
           note: not a full proof: 248 of 14104 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  constrained  19 of 19 items passed, 736 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS agrigento_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   scan: PASS, 8633 bits through 8 chains
   model loop: u_model.p2[47]$_DFFE_PP0P_ to u_model.p[79]$_DFFE_PP0P_, slack 1.673 ns at the slow corner
   FOUR_STATE PASS (RTL and final netlist, scan_out included); PREMISES PASS
   taps: 0 failed runs, 8.0 s in all
   timing: PASS at the slow corner, every port but core_rst_n axi_rst_n within 30.0 ps of the block
   all modes: 3960 excepted endpoints

What changed since run 5
------------------------

* The FFT's unpacked register arrays are packed vectors, and its drain flags
  are held active low, so that they reset to zero (run 6). The rtl check pairs
  every register with no ``[[retimed]]`` entry.
* Synthesis reads the functional constraints itself and leaves out only the
  reset bounds (``tools/README.rst``). The constraints have no branch for
  synthesis. At commit 87168bb, before the FFT change, the netlist was byte for
  byte the earlier one: 29,741 cells, 285 inferred clock gates.
* Scan chains are ordered by clock and placement with one lockup latch, and
  every chain ends on a register that reset defines. The functional
  constraints bound chain 7's one step from axi_clk into a core_clk scan data
  pin like a crossing (``doc/implementation.rst``, Scan and Timing exceptions).
  A first try with a full false path there failed sign-off's constrained
  check (no bound on the paths to ``u_pfb.history[11][17]/SCD``). Stitching
  now removes 433 buffers and inverters left without a load.
* Decap cells fill the rows before detailed routing. DRC found no violation.
* The locked limits now hold the outline goal, and the project's copy is gone.

.. list-table:: Runs 5 and 10
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 10
   * - setup WNS func, slow / typical / fast (ns)
     - +1.436 / +3.365 / +3.639
     - +1.456 / +3.407 / +3.653
   * - setup WNS shift, slow / typical / fast (ns)
     - +1.982 / +4.633 / +6.114
     - +2.020 / +4.691 / +6.187
   * - hold WNS, slow / typical / fast (ns)
     - +0.283 / +0.183 / +0.105
     - +0.276 / +0.175 / +0.103
   * - synthesized cells, placed cells
     - 29,737, 36,842
     - 29,698, 34,522
   * - standard-cell area, utilization
     - 585,414 um2, 59.2%
     - 563,645 um2, 57.9%
   * - lockup latches
     - 415
     - 1
   * - decap cells
     - 0
     - 54,887 (668,766 um2)
   * - excepted endpoints, exceptions
     - 3,958, 17
     - 3,960, 19
   * - compare points on random cycles
     - 248 of 14,107, with ``[[retimed]] u_fft.*``
     - 248 of 14,104, no entry
   * - power, workload at the typical corner
     - 40.6 mW
     - 39.0 mW
   * - static IR drop, VDD / VSS
     - 0.14% / 0.17%
     - 0.16% / 0.16%
   * - clock skew, port skew, clock-pin slew
     - 223 ps, 98 ps, 84 ps
     - 141 ps, 86 ps, 79 ps
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The placed cell count fell by 2,320. The 414 lockup latches with their tie
cells (828) and the 433 unloaded buffers account for 1,261; the rest comes
from repair and the FFT change, and was not broken down further.

Worst paths
-----------

From sign-off's reports in ``timing/MODE/CORNER/`` of run 10. All five worst
setup paths in func mode at the slow corner are logic depth inside one unit;
none starts at a macro or crosses the die.

.. list-table:: Setup, func mode, slow corner
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Bound by
   * - ``u_model.count[3]``
     - ``u_model.count_equal``
     - +1.456
     - 28 cells of the sample-count comparator, 6.51 ns of data path
   * - ``u_fraction.phasor[0][19]``
     - ``u_fraction.g_lane[0].upper_i[15]``
     - +1.475
     - 39 cells of the lane's complex multiplier
   * - ``u_fft.u_twiddle1_lane1.operand_b[4]``
     - ``u_fft.u_twiddle1_lane1.upper_q[13]``
     - +1.486
     - 33 cells of the twiddle multiplier
   * - ``u_fraction.phasor[1][1]``
     - ``u_fraction.g_lane[1].upper_q[14]``
     - +1.490
     - 34 cells of the other lane's multiplier
   * - ``u_fraction.phasor[0][19]``
     - ``u_fraction.g_lane[0].upper_i[13]``
     - +1.495
     - as the second row

If the clock rose, the next change would be to register the comparison of
the sample count one cycle early (compare against the count plus one), and
then to split the fraction lanes' and the twiddles' multipliers after their
partial products, which adds a cycle of latency that the fraction unit's
alignment must take up. The model loop itself has 1.673 ns left.

.. list-table:: Setup, shift mode, slow corner
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Bound by
   * - ``u_bridge.req_addr[3]``
     - ``u_regs.rsp_rdata_q[0]``
     - +2.020
     - the held request's 8.695 ns crossing bound, over the register file's read multiplexer (26 cells)
   * - ``u_bridge.req_addr[4]``
     - ``u_regs.rsp_rdata_q[4]``
     - +2.125
     - as above (21 cells)
   * - ``u_bridge.req_addr[4]``
     - ``u_regs.rsp_rdata_q[5]``
     - +2.155
     - as above (22 cells)
   * - ``u_bridge.req_addr[4]``
     - ``u_regs.rsp_rdata_q[22]``
     - +2.164
     - as above (16 cells)
   * - ``u_bridge.req_addr[3]``
     - ``u_regs.rsp_rdata_q[6]``
     - +2.178
     - as above (21 cells)

In shift mode both clocks run at 40 ns, so the crossing bound, which stays at
one core_clk period, sets the worst figure. The bound would follow core_clk;
the next change would be to register the read address inside the register
file before its multiplexer.

.. list-table:: Hold, both modes, fast corner
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Bound by
   * - ``u_delay.access_data[0]``
     - ``u_delay.u_bank_odd`` A_DIN[0]
     - +0.103
     - the SRAM's hold time at its pin, with the macro clocked 0.3 to 0.4 ns before the registers
   * - ``u_delay.access_write_address[0]``
     - ``u_delay.u_bank_even`` A_ADDR[0]
     - +0.103
     - as above
   * - ``u_delay.access_data[0]``
     - ``u_delay.u_bank_even`` A_DIN[0]
     - +0.106
     - as above
   * - ``u_delay.access_data[13]``
     - ``u_delay.u_bank_even`` A_DIN[13]
     - +0.109
     - as above
   * - ``u_delay.access_read_even[4]``
     - ``u_delay.u_bank_even`` B_ADDR[4]
     - +0.110
     - as above

The hold paths into the banks are padded to the flow's 0.1 ns hold margin.
They do not depend on the period.

Not checked
-----------

The chain wire figure is a Manhattan estimate between registers, not the
routed length. The SRAMs are checked at their pins only by DRC and LVS, and
their timing rests on the kit's Liberty views. The routed hold of the scan
steps at the typical corner was not looked at separately.
