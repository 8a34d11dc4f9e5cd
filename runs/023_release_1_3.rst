Run 23: release run of release 1.3
==================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of b1f635b, the
commit that declares release 1.3, with an empty build folder. It took
115 minutes and built, signed off and checked all four releases in turn.

.. code-block:: text

   SIGNOFF PASS agrigento_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL agrigento_chan_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   SIGNOFF PASS agrigento_chan_140: 31 passed; not applicable: rebuilt, levels, faults
   grade-checks: every part passed
   SIGNOFF PASS agrigento_chan_spare: 31 passed; not applicable: rebuilt, levels, faults
   spare-checks: every part passed

The make target ended with exit 2, on release 1.1's verdict alone. Release
1.1's equivalence check was tried again and still leaves 31 of 4,329
registers undecided, all in ``u_pfb.acc[1]``, so its ``tool:`` row in
``signoff/pending`` stays, and ``make eco-equiv`` proved the ECO's netlist
equal to the patched RTL again (exit 0). Every own script passed on each
release.

.. list-table:: Figures of run 23
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - setup WNS, func, slow
     - +1.462 ns
     - +1.462 ns
     - +0.374 ns
     - +0.390 ns
   * - hold, worst
     - +0.105 ns
     - +0.108 ns
     - +0.085 ns
     - +0.104 ns
   * - power at the workload
     - 39.1 mW
     - 39.0 mW
     - 47.0 mW
     - 47.3 mW
   * - synthesized cells
     - 29,698
     - 29,732
     - 29,974
     - 30,843
   * - model loop
     - +1.750 ns
     - +1.750 ns
     - +0.963 ns
     - +1.107 ns
   * - bank read (flow parasitics)
     - +1.724 ns
     - +1.726 ns
     - +0.344 ns
     - +0.353 ns
   * - ID read in the four-state run
     - 4348_0103
     - 4348_0203
     - 4348_0203
     - 4348_0303

Each figure equals that of run 20 (releases 1.0 to 1.2) or run 22
(release 1.3), and the record check of releases 1.0, 1.2 and 1.3 passed. The
five layouts are byte for byte those of runs 20 and 21::

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def

Release 1.3's spare check gave 38 clusters, 798 cells, revision 0x03 and a
worst distance of 191.1 um, and its abstract differs from release 1.2's only
in obstructions and in the antenna figures of 390 pins.
