Run 22: release 1.3 signed off and recorded
===========================================

Run 21's layout of release 1.3 signed off again with ``--record``, from the
tree committed as ae8bdc7, whose layout inputs equal those of dd044df. The
verdict was SIGNOFF PASS with 30 checks (the record check does not apply to
a recording run), and the rows for agrigento_chan_spare were added to
``runs/signoff.csv``. Every figure equals run 21's.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
           ports, pins, pin_order, outline: 0 changes against release 1.2's final layout
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C  0.38962 ns, u_delay.u_bank_even.u_macro/B_DOUT[17] to u_delay.word_even[17]
           setup/shift/slow_1p08V_125C 1.0576 ns, u_bridge.req_addr[4] to u_regs.rsp_rdata_q[0]
           hold/func/fast_1p32V_m40C   0.10422 ns, u_delay.access_data[13] to u_delay.u_bank_even.u_macro/A_DIN[13]
   PASS  mutants      2 of 2 items passed
           survivors 3, 19 and 99, as in releases 1.0 to 1.2
   PASS  ir           2 of 2 items passed
           drop/VDD 0.24533 %, drop/VSS 0.16233 %
   SIGNOFF PASS agrigento_chan_spare: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's clock report gives a port skew of 81 ps at most (core_clk, shift
mode, slow corner) and a clock-pin slew of 83.5 ps. Power at the workload is
47.31 mW at the typical corner. The shift-mode setup path is the held request
into ``u_regs.rsp_rdata_q[0]``, as in release 1.2, now at +1.058 ns against
+1.230 ns; the read multiplexer has the eight version nets as inputs now.

The own scripts of run 21 were not run again, since the layout is the same.
