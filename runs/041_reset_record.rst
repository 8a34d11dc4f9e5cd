Runs 41 to 44: release 1.9 laid out, timed into the SRAMs, and signed off
=========================================================================

Release 1.9 is release 1.8 with the snapshot held outside RUNNING and the
core reset synchronizer taking core_rst_n on both edges (review rows V1 and
V2). Its sources were synthesized (32,244 cells, 4,550 registers) and laid
out with release 1.7's flow in the same slot. The flow itself met timing on
every layout below; the decisions came from the reset timing and the power.

Run 41: the reset into the SRAMs
--------------------------------

The first layout met setup at +0.187 ns at the flow's parasitics. With the
synchronizer asserting just after an edge, the registers that the reset
clears change through their clear arcs, which the timer leaves out. A first
version of ``flow/reset_timing.tcl`` turned the arcs on and timed every
endpoint from the synchronizer's second stage:

.. code-block:: text

   reset_timing: slow sram, 48 endpoints, worst setup -2.309 ns at u_fraction.u_table_1.u_macro/A_MEN
   reset_timing: slow chan, 37 endpoints, worst setup 0.795 ns at u_output.chan_tvalid$_DFF_P_/D
   reset_timing: slow other, 4885 endpoints, worst setup -5.214 ns at u_bridge.u_ack_sync.stage1_q$_DFF_PP1_/D

39 of the 48 enable, write and address pins of the macros missed the next
edge by up to 2.31 ns. The worst path ran 3.4 ns down the reset tree to the
acknowledge register ``u_regs.ack_q`` and 4.4 ns on through the table
request's logic to A_MEN, so a core reset during a table write could still
cut it inside the macro's setup window. The chan_* registers met it, since
their reset is data. The other 902 failing endpoints are registers without a
reset, whose data nothing uses before the first valid pair after the reset,
and the axi_clk synchronizers.

Each SRAM wrapper now gates A_MEN with the synchronized reset. The macro's
Liberty checks A_WEN, A_REN and A_ADDR only while A_MEN is high, so the
gate's path, which every timing check covers, is the one that counts, and
the script now times the reset as data into each A_MEN and chan_* D.

With the gate, the power recovery stopped at +0.115 ns, under its floor of
0.15 ns, on the table read (u_fraction.u_table_0 into the phasor registers):
the table's clock came 0.722 ns into the tree against the phasor registers'
0.956 ns, 0.23 ns early where 0.6 ns was planned. ``reset/settings.tcl`` now
clocks the single-port macros 0.8 ns early, as the two-port banks were, and
the layout closed at +0.180 ns with the table read at +0.209 ns.

Run 42: sign-off, power over the goal
-------------------------------------

The sign-off of that layout with ``--record`` (DEF 163b3cb3...) passed every
check but the goals, in 49 minutes at eight cores while CI ran beside it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 121 s
   PASS  crossings    13 of 13 items passed, 636 s
   PASS  equiv        6 of 6 items passed, 1246 s
   PASS  bench        16 of 16 items passed, 1794 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 42.571 (at most 42.5)
   SIGNOFF FAIL agrigento_chan_reset (not signed off): 29 passed; failed: goals

Against release 1.7 (run 34) the clock network took 0.40 mW more (7.659
against 7.257 mW), sequential cells 0.07 mW and combinational cells 0.08 mW
more, of which 0.04 mW is the snapshot's own multiplexers. The tree builder
had built core_clk's tree from buffers with 105 ps at the registers, where
release 1.7's tree was mostly small inverters with 124 ps.

Run 43: trials of the tree
--------------------------

Each trial rebuilt the layout and ran sign-off's power check alone.

.. list-table::
   :header-rows: 1

   * - Setting, in ``reset/settings.tcl``
     - Setup, flow (ns)
     - Clock network (mW)
     - Power (mW)
   * - none (run 42)
     - +0.180
     - 7.659
     - 42.571
   * - ``-load_ratio 0.7`` in place of ``-no_insertion_delay``
     - +0.324
     - 7.764
     - 42.557
   * - inverters and buf_16 alone (``-buf_list``), in place of ``-no_insertion_delay``
     - +0.160
     - 12.302
     - 47.141
   * - ``-max_sink_slew 0.15`` added
     - the same layout as run 42
     - not run
     - not run
   * - recovery margin 0.15 ns
     - stopped at +0.141, under the floor
     - not run
     - not run
   * - ``-load_ratio 0.7`` added
     - +0.177
     - 7.174
     - 41.897

The first two trials replaced release 1.5's ``-no_insertion_delay`` by
mistake and are not comparable. The load ratio raises the tree's slew aim by
a sixth, within the 150 ps clock-pin limit: the largest slew at a register
went from 105 to 124 ps, and the clock network fell by 0.49 mW. The layout
came out the same at four and at eight threads (DEF e607eb23...).

Run 44: sign-off
----------------

Run 44 signed off that layout with ``--record`` at ten cores in 32 minutes
and wrote its 14 rows to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  slack        42 of 42 items passed, 621 s
   PASS  bench        16 of 16 items passed, 1321 s
   PASS  mutants      2 of 2 items passed, 1753 s
   PASS  ir           2 of 2 items passed, 1866 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=41.897 period_ns=7.143 setup_slack_ns=0.2445 hold_slack_ns=0.10737 ...
   SIGNOFF PASS agrigento_chan_reset: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 44
   * - setup, func, slow corner
     - +0.246 ns
     - +0.245 ns (the table read)
   * - hold (fast corner)
     - +0.098 ns
     - +0.107 ns
   * - clock network, total power
     - 7.659 mW, 42.571 mW
     - 7.174 mW, 41.897 mW
   * - standard-cell area, wire
     - 607,110 um2, 1,861,400 um
     - 602,770 um2, 1,859,700 um

The crossings check took core_rst_n as a synchronizer input into
``u_core_reset.stage1_q`` and axi_rst_n as an asynchronous reset, the frozen
check found ports, pins, pin order and outline unchanged against release
1.7's layout, and the clock-pin slew stayed at 81 ps at the typical corner.

``make reset-checks`` passed every part on that layout:

.. code-block:: text

   model loop: u_model.d2[47]$_DFFE_PP0P_ to u_model.d[91]$_DFFE_PP0P_, slack 0.368 ns at the slow corner
   bank read: u_delay.u_bank_even.u_macro to u_delay.word_even[19]$_DFFE_PP_, macro clock A_CLK at 0.454 ns, slack 0.733 ns at the slow corner
   table read: u_fraction.u_table_1.u_macro to u_fraction.phasor[1][12]$_DFF_P_, macro clock A_CLK at 0.642 ns, slack 0.204 ns at the slow corner
   reset_timing: slow sram, 4 pins, worst setup 2.565 ns at u_fraction.u_table_1.u_macro/A_MEN, worst hold 2.463 ns at u_delay.u_bank_even.u_macro/A_MEN
   reset_timing: slow chan, 37 pins, worst setup 1.203 ns at u_output.chan_tdata[30]$_DFF_P_/D, worst hold 2.216 ns at u_output.chan_tuser[2]$_DFF_P_/D
   reset_timing: fast sram, 4 pins, worst setup 5.116 ns at u_fraction.u_table_1.u_macro/A_MEN, worst hold 1.029 ns at u_delay.u_bank_even.u_macro/A_MEN
   reset_timing: fast chan, 37 pins, worst setup 4.564 ns at u_output.chan_tdata[30]$_DFF_P_/D, worst hold 0.867 ns at u_output.chan_tuser[2]$_DFF_P_/D
   reset-timing: slow.tight_clock fails as it must
   reset-timing: release_1_7 fails as it must (the synchronized reset does not reach u_delay.u_bank_even.u_macro/A_MEN as data)
   scan: PASS, 8988 bits through 8 chains
   timing: PASS at the slow corner, every port within 30.0 ps of the block
   lef-same: 1545.06 x 1030.04 um and 473 signal pins, each with its parent's shapes
   reset-checks: every part passed

With the clear arcs on, the enable, write and address pins other than A_MEN
still see the cleared registers up to 1.99 ns after the next edge at the slow
corner (A_WEN of u_fraction.u_table_0), not judged, since A_MEN is low by
then. ``make reset-tests`` passed every case on release 1.9's sources and
failed every case on release 1.8's, ``make reset-faults reset-bugs`` passed,
and CI passed on a clean clone of c3f329a in 23.4 minutes while run 42 shared
the machine.
