Run 21: first layout and sign-off of release 1.3
================================================

Release 1.3's first complete build from the sources and scripts committed as
dd044df: the copy with ``spare/spare_revision.patch``, synthesis at
7.143 ns, the grade's flow with the spare placement from the floorplan to the
views, and one whole sign-off run of ``signoff/agrigento_chan_spare.toml``.
It met every target on the first attempt, so no second attempt was made.

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 29923 of the 64000 cells planned
   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for agrigento_chan_spare
   SIGNOFF FAIL agrigento_chan_spare (not signed off): 30 passed; failed: record

The record had no row for the new configuration. Run 22 signed off the same
layout with ``--record`` and added the rows. The structure check needed no
entry for the spares: their open outputs and tied inputs are not counted as
constant outputs or unread inputs.

Synthesis and floorplan
-----------------------

Synthesis kept all 798 spare cells and 16 revision cells, and each version
bit's net reaches one gate of the read multiplexer. The total is 30,843 cells
(sign-off's count) against 29,974 for release 1.2, 55 more beyond the spare
and revision cells. The version bits are nets now and take read multiplexer
gates that the constant had removed, and synthesis built other logic in
another form too (see the resynthesis below), so the 55 are not all in the
multiplexer.

The floorplan placed 38 clusters, 35 on the 8 x 6 grid and 3 in the delay
channel, at 52.82% utilization::

   floorplan: cells 473408 um2, macros 460740 um2, die 1655.94 x 1103.96 um, core 1768474 um2, utilization 52.82 %
   floorplan: 473 pins as in build/agrigento_chan/floorplan/agrigento_chan.def
   floorplan: 38 spare clusters, 41.76 x 7.56 um each, grid 204.5 x 180.2 um
   place: revision cells at 450.72 846.72, 0.4 um from the centre of their loads

A grid of 5 rows, as the plan's pitch gives, was tried on the floorplan's
geometry before the build. It left the strip above the odd bank 251 um from
the nearest cluster, so the build used 6 rows.

Stages
------

.. list-table:: Slack at each stage, slow corner, func mode (hold at the fast corner)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
   * - placement (ideal clocks)
     - -0.348 ns
     - -32.725 ns
     -
   * - clock tree and repair
     - +0.346 ns
     - 0
     - +0.101 ns
   * - routed (flow parasitics)
     - +0.299 ns
     - 0
     - +0.096 ns
   * - sign-off
     - +0.390 ns
     - 0
     - +0.104 ns

Release 1.2 had -0.348 ns at placement as well. The flow's worst routed path
is the fraction lane's multiply into ``u_fraction.g_lane[1].upper_i[13]``
(+0.299 ns). Sign-off's is the bank read from
``u_delay.u_bank_even.u_macro/B_DOUT[17]`` to ``u_delay.word_even[17]`` at
+0.390 ns, and ``make bank-read-check`` reads +0.353 ns from the flow's
report, against +0.344 ns for release 1.2, so the channel clusters cost the
read nothing. The SRAM clocks arrive 0.771 to 0.830 ns ahead of the mean at
the slow corner. Global routing ended with an overflow of 1 track on 1 edge,
which detailed routing cleared, and there are no antenna violations.

Own scripts
-----------

``make spare-checks`` ran every own script on the layout. The first pass
failed the views' read-back on the 616 open outputs of the spare and
revision cells (608 spare outputs and the 8 unloaded revision cells). The
read-back now leaves out outputs of ``u_spare*`` and ``u_regs.u_revision.*``
by name and counts them, and it then passed in both modes. The other parts
passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - 8,687 bits through 8 chains, 4,329 registers
   * - four-state, final netlist
     - 602 samples, 0 failures; ID reads 4348_0303
   * - model loop
     - +1.107 ns, u_model.p1[3] to u_model.p[79]
   * - bank read
     - +0.353 ns
   * - floorplan and scan check
     - all passed; 114 spare flops and clock gates tied off
   * - crossing premises at 7.143 ns
     - PASS
   * - views' read-back
     - PASS after the change above
   * - spare check
     - 38 clusters, 798 cells, revision 0x03, worst distance 191.1 um
   * - abstract against release 1.2's
     - differs only in obstructions and antenna figures (390 pins)

Two checks were seen to fail on bad inputs. The scan check failed on a copy
of the stitched DEF with ``u_spare[0].u_ff_0/D`` moved to scan_en::

   FAIL 114 spare flops and clock gates tied off and left out of the chains, not {u_spare\[0\].u_ff_0/D}

``make spare-bad-inputs`` ran the spare check on 13 broken copies of the
routed DEF and all failed for their own reasons (a missing cluster, a moved
cluster, a cell not fixed, an open input, a loaded output, a swapped revision
bit, and others), and passed on the good one.

Releases 1.0 to 1.2 rebuilt
---------------------------

The same scripts rebuilt releases 1.0 to 1.2 in this build folder, each stage
run again since its scripts had changed. The four sums equal run 20's::

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def

Resynthesis with another version
--------------------------------

``make spare-resynth`` synthesized the sources again with the revision value
0x04 in place of 0x03 and compared the netlists cone by cone, generated names
aside. Nothing was tuned on the result.

.. code-block:: text

   cells: 30562 and 30593
   unit	cone ends	cones that differ	cones that differ in more than buffers	ends in one netlist only
   u_axi_reset	6	0	0	0
   u_bridge	279	40	12	0
   u_core_reset	6	0	0	0
   u_delay	853	69	69	0
   u_fft	2910	635	633	0
   u_fraction	899	126	126	0
   u_frame_bus	864	0	0	0
   u_input	51	1	1	0
   u_model	1716	1028	1028	0
   u_output	114	37	37	0
   u_pfb	3387	1483	1483	0
   u_regs	1842	840	760	0
   u_rotator	306	74	74	0
   u_spare	1482	0	0	0
   the same gate for gate: u_axi_reset, u_core_reset, u_frame_bus, u_spare

One constant bit changed the form of most of the logic. Only the reset
synchronizers, the frame bus and the spare clusters come out gate for gate
the same. The next metal-only release's equivalence check, against a
resynthesis of its patched sources, will meet the rest in another form, as
release 1.1's did.
