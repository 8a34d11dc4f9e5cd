Run 18: first layout and sign-off of the 140 MHz grade
======================================================

The grade's first complete build at commit 545d4fe: the patched copy,
synthesis at 7.143 ns, release 1.0's flow with ``grade/settings.tcl`` from the
floorplan to the views, and one whole sign-off run of
``signoff/agrigento_chan_140.toml``. It met every target on the first
attempt, so no second attempt was made.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for agrigento_chan_140
   SIGNOFF FAIL agrigento_chan_140 (not signed off): 30 passed; failed: record

The record had no row for the new configuration. Run 19 signed off the same
layout with ``--record`` and added the rows.

Synthesis and floorplan
-----------------------

Synthesis gave 29,974 cells (sign-off's count) against 29,732 for release
1.1, 0.8% more, far below the 5 to 10% that was allowed for. Its own estimate
put the model loop 0.09 ns short, which the layout did not confirm.

The first floorplan of the grade placed the side pins elsewhere than release
1.0 had (axi_clk at y = 732.48 um against 694.68 um), since the pin placer
follows the netlist. The floorplan now copies every pin from release 1.0's
floorplan DEF when the grade's make names one, and sign-off's frozen check
found no change to ports, pins, pin order or outline against release 1.1's
final layout.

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
     - -32.753 ns
     -
   * - clock tree and repair
     - +0.466 ns
     - 0
     - +0.100 ns
   * - routed (flow parasitics)
     - +0.272 ns
     - 0
     - +0.061 ns
   * - sign-off
     - +0.374 ns
     - 0
     - +0.085 ns

The SRAM clocks were aimed 0.8 ns (banks) and 0.6 ns (tables) ahead of the
mean register arrival. On the placed tree all four took the root buffer's
output, the earliest tap allowed, and reached 0.742 to 0.794 ns against a mean
of 1.241 ns. On the routed layout the skew report gives 0.817 to 0.832 ns of
advance at the slow corner against a mean of 1.509 ns. Sign-off's worst setup
path is the bank read, from ``u_delay.u_bank_odd.u_macro/B_DOUT[29]`` to
``u_delay.word_odd[29]``, at +0.374 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Grade (run 18)
   * - synthesized cells
     - 29,732
     - 29,974
   * - placed cells, utilization
     - 34,697, 58.1%
     - 35,231, 58.2%
   * - setup WNS, func and shift, slow
     - +1.462 ns, +1.617 ns
     - +0.374 ns, +1.230 ns
   * - hold, worst
     - +0.108 ns
     - +0.085 ns
   * - core_clk port skew, clock-pin slew
     - 85 ps, 91 ps
     - 112 ps, 83 ps
   * - power at the workload, typical corner
     - 39.0 mW
     - 47.0 mW
   * - worst static drop
     - 0.16%
     - 0.30% (VDD)
   * - excepted endpoints
     - 4,028
     - 4,028
   * - mutant survivors
     - 3, 19, 99
     - 3, 19, 99

Releases 1.0 and 1.1 unchanged
------------------------------

The grade's changes to shared scripts (the constraint folder, the SRAM
advance by master, pins from a DEF, the modes named in each configuration)
must leave releases 1.0 and 1.1 as they were. A clean checkout of 545d4fe
built ``make final eco`` in an empty folder, and its files were compared with
those of run 17 (commit 084f182, also from an empty folder):

.. code-block:: text

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def

All three sums are equal before and after.

Not checked here
----------------

The project's own scripts on the grade came later (``make grade-checks``,
run 19). No tracks were held for the frame bus, and the route was read
instead: 89.4% of the wire of the 144 crossing nets lies on Metal4.
