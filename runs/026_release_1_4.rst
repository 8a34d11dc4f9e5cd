Run 26: release run of release 1.4
==================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of e89026b, the
commit that declares release 1.4, with an empty build folder. It took
195 minutes and built, signed off and checked all five releases in turn.
The checkout stood outside the project's tree, where sign-off finds no lock
to compare, so each configuration counts its lock check as not applicable
(30 checks where run 23 counted 31). Runs 24 and 25, made in the project's
tree, passed it for release 1.4.

.. code-block:: text

   SIGNOFF PASS agrigento_chan: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF FAIL agrigento_chan_eco (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS agrigento_chan_140: 30 passed; not applicable: lock, rebuilt, levels, faults
   grade-checks: every part passed
   SIGNOFF PASS agrigento_chan_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   spare-checks: every part passed
   SIGNOFF FAIL agrigento_chan_metal (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, faults
   metal-checks: every part passed

Under ``--release`` an open item fails, so releases 1.1 and 1.4 fail on their
equivalence rows alone and the make target ends with exit 2. Release 1.1's
check was tried again and left 28 of 4,329 registers undecided, in
``u_pfb.acc[1]``. Release 1.4's left the same 26 of 4,405 as in runs 24 and
25. ``make eco-equiv`` and ``make metal-equiv`` proved both final netlists
equal to their patched sources (exit 0). Every own script passed on each
release, among them the scan shift through every chain at each release's
lengths, the four-state runs, the floorplan checks with each release's own
limits, the spare reports, the deliberate count and mute bugs and release
1.4's mask XOR (the same 8 layers).

All six layouts came out byte for byte as before:

.. code-block:: text

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def

The last is run 25's release 1.4 layout.

.. list-table:: Figures of run 26 (sign-off's)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - setup WNS, func, slow
     - +1.462 ns
     - +1.462 ns
     - +0.374 ns
     - +0.390 ns
     - +0.390 ns
   * - setup WNS, shift, slow
     - +2.098 ns
     - +1.617 ns
     - +1.230 ns
     - +1.058 ns
     - +1.054 ns
   * - hold, worst
     - +0.105 ns
     - +0.108 ns
     - +0.085 ns
     - +0.104 ns
     - +0.102 ns
   * - power at the workload
     - 39.1 mW
     - 39.0 mW
     - 47.0 mW
     - 47.3 mW
     - 47.2 mW
   * - worst drop
     - 0.16%
     - 0.16%
     - 0.30%
     - 0.25%
     - 0.25%
   * - DRC
     - 0
     - 0
     - 0
     - 0
     - 0
