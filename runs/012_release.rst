Run 12: release 1.0
===================

Run 12 is the release run: a clean clone of commit d4b9308, which declares
release 1.0, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release``. Sign-off refuses ``--record`` together with
``--release`` (``CI and releases compare figures with the record; write it in
a run of your own``), so the record that this run compared against is the one
that run 11 wrote at commit aa0c500, whose layout inputs are those of the
release commit. A first attempt with both flags was stopped.

The run took 19.7 minutes. The verdict was SIGNOFF PASS with 30 checks
passing, the record check among them, and every own script passed. Every
figure of the report equals run 11's but the bench's wall time, and the worst
paths below are the same in both runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 554 s
   PASS  drc          3 of 3 items passed, 623 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS agrigento_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

   scan: PASS, 8633 bits through 8 chains
   model loop: u_model.p1[0]$_DFFE_PP0P_ to u_model.p[79]$_DFFE_PP0P_, slack 1.750 ns at the slow corner
   FOUR_STATE PASS (RTL and final netlist); check_floorplan: all passed; PREMISES PASS
   taps: 0 failed runs, 8.7 s in all
   lef: PASS; netlist: PASS in func and shift mode
   timing: PASS at the slow and fast corners, every port but core_rst_n axi_rst_n within 30.0 ps of the block
   all modes: 3960 excepted endpoints

In release mode sign-off's DRC leaves out the kit's extra rules for a design
of over 10,000 cells; runs 10 and 11 ran them and found no violation.

Worst paths
-----------

From sign-off's reports in ``timing/MODE/CORNER/`` of this run. The five
worst setup paths in func mode at the slow corner are logic depth in the
multipliers of the FFT's first twiddle and of the fraction lanes. None starts
at a macro or crosses the die, and no single cell or wire on them takes more
than 0.49 ns.

.. list-table:: Setup, func mode, slow corner
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Bound by
   * - ``u_fft.u_twiddle1_lane1.operand_a[4]``
     - ``u_fft.u_twiddle1_lane1.upper_q[13]``
     - +1.462
     - 34 cells of the twiddle multiplier, 6.56 ns of data path
   * - ``u_fraction.phasor[1][3]``
     - ``u_fraction.g_lane[1].upper_i[13]``
     - +1.496
     - 37 cells of the lane's complex multiplier
   * - ``u_fraction.phasor[0][2]``
     - ``u_fraction.g_lane[0].upper_i[15]``
     - +1.506
     - 39 cells of the other lane's multiplier
   * - ``u_fft.u_twiddle1_lane1.operand_a[4]``
     - ``u_fft.u_twiddle1_lane1.upper_q[12]``
     - +1.510
     - as the first row
   * - ``u_fraction.phasor[1][3]``
     - ``u_fraction.g_lane[1].upper_i[14]``
     - +1.513
     - as the second row

If the clock rose, the next change would be to split these multipliers after
their partial products, one register stage each, which the FFT's tag pipeline
and the fraction unit's alignment would have to take up. The next paths
behind them, such as the sample-count comparator in the model unit
(``u_model.count`` to ``u_model.count_equal``, +1.456 ns in run 10), would be
registered one cycle early. The model loop has 1.750 ns left.

.. list-table:: Setup, shift mode, slow corner
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Bound by
   * - ``u_bridge.req_addr[5]``
     - ``u_regs.rsp_rdata_q[25]``
     - +2.098
     - the held request's 8.695 ns crossing bound, over the register file's read multiplexer (14 cells)
   * - ``u_bridge.req_addr[3]``
     - ``u_regs.rsp_rdata_q[5]``
     - +2.125
     - as above (20 cells)
   * - ``u_bridge.req_addr[3]``
     - ``u_regs.rsp_rdata_q[0]``
     - +2.139
     - as above (26 cells)
   * - ``u_bridge.req_addr[3]``
     - ``u_regs.rsp_rdata_q[6]``
     - +2.252
     - as above (21 cells)
   * - ``u_bridge.req_addr[2]``
     - ``u_regs.rsp_rdata_q[4]``
     - +2.281
     - as above (23 cells)

In shift mode both clocks run at 40 ns, and the crossing bound, which stays at
one core_clk period, sets the worst figure. If core_clk rose, the bound would
follow it, and the next change would be to register the decoded read address
in the register file ahead of its multiplexer.

.. list-table:: Hold, fast corner, both modes alike
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Bound by
   * - ``u_delay.access_data[0]``
     - ``u_delay.u_bank_odd`` A_DIN[0]
     - +0.105
     - the SRAM's hold time at its pin, with the bank clocked about 0.4 ns before the registers
   * - ``u_delay.access_write_address[0]``
     - ``u_delay.u_bank_even`` A_ADDR[0]
     - +0.106
     - as above
   * - ``u_delay.access_data[0]``
     - ``u_delay.u_bank_even`` A_DIN[0]
     - +0.108
     - as above
   * - ``u_delay.access_read_even[4]``
     - ``u_delay.u_bank_even`` B_ADDR[4]
     - +0.109
     - as above
   * - ``u_delay.access_data[1]``
     - ``u_delay.u_bank_odd`` A_DIN[1]
     - +0.109
     - as above

The hold paths into the banks are padded to the flow's 0.1 ns hold margin and
do not depend on the period.

Not checked
-----------

The SRAMs are checked at their pins only by DRC and LVS, and their timing
rests on the kit's Liberty views. The chain wire figure in
``doc/implementation.rst`` is a Manhattan estimate, not the routed length.
Metal density was not checked by sign-off's DRC. The view read-back does not
read the GDS, which sign-off's DRC and LVS read.
