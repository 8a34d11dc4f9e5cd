Run 1: first synthesis and placement at TAPS = 4
===============================================

The first full synthesis ran on the RTL of commit 7e30fbe with TAPS = 4,
and the layout flow (scripts as later committed in ce0ae1f) took it through
floorplan, scan swap, power grid, global and detailed placement. Timing is
the func mode at the slow corner with placement parasitics, ideal clocks, 5%
OCV and 0.26 ns uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 32,270 (31,294 without buffers and ties), 4,711 registers, 376 clock gates
   * - standard-cell area after synthesis
     - 497,628 um2, plus 460,740 um2 of SRAM
   * - die
     - 1,690.02 x 1,126.68 um, core utilization 52.00% at the floorplan
   * - placed cells
     - 35,354 (57% utilization after scan swap and repair)
   * - WNS, TNS
     - +0.909 ns, 0 ns
   * - worst path
     - u_fraction.sample_q[1][1][10] to u_fraction.g_lane[1].upper_q[14], the table multiply

The three paths that the requirements name:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst endpoint
     - Slack (ns)
   * - model loop
     - u_model.p1[1] to u_model.p1[71]
     - +1.807
   * - loop fanout to the table address generators
     - u_model.m_int_delay[5] to u_delay.access_read_even[8]
     - +2.506
   * - loop fanout to the rotator lanes
     - u_delay.d_phase0[4] to u_rotator.table_phasor0[14]
     - +1.555
   * - buffer read into the capture register
     - u_delay.u_bank_odd B_DOUT[2] to u_delay.word_odd[2]
     - +1.076
   * - bank multiplexer behind the capture
     - u_delay.word_even[29] to u_delay.d_sample1[5]
     - +6.618

Decision
--------

Placed timing met the period with 0.91 ns to spare, so no RTL change was
needed for timing. The count of 35,354 placed cells lies 10% above the
planned 32,000. The filterbank costs about 2,300 synthesized cells per tap
(29,874 at TAPS = 3, 32,270 at 4, 34,496 at 5, 36,821 at 6), and repair and
scan added 3,084 cells at placement. TAPS = 3 therefore comes nearest 32,000
placed cells (about 32,900 expected) and was set in e1ad202, with the cases
regenerated for it. It keeps a three-frame prototype filter of 48 taps,
inside the range that the requirements accept.

After the change (row 2p of the table, commit 6eedc6f) synthesis gave 29,634
cells and placement 32,514, with WNS +0.985 ns and TNS 0 on a die of
1,653.63 x 1,102.42 um. The model loop's worst path there was u_model.p2[1] to
u_model.p[78] at +1.601 ns.

Not run: clock tree, routing and any hold analysis at this stage.
