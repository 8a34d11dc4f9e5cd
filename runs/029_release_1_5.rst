Run 29: release run of release 1.5
==================================

Commit d4d3f1c declared release 1.5. A clean checkout of it with an empty
build folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 107 minutes
(10:01 to 11:48), against 195 minutes for five releases in run 26. The build
of all six layouts, their GDS and views took 11 minutes at the layout steps'
eight threads. The three lanes then ran side by side, each sign-off at five
cores: lane 1 (releases 1.0 and 1.1) ended after 90 minutes, lane 2 (1.2 and
1.3) after 51, and lane 3 (1.4 and 1.5) after 96. In lane 3, release 1.4's
sign-off took 25 minutes, most of them in its equivalence check, which ran beside
the other checks, its own scripts with the equivalence proof 42 minutes, and
release 1.5's sign-off 25 minutes. Release 1.4's GDS XOR ran once.

.. code-block:: text

   lane 1: SIGNOFF PASS agrigento_chan: 30 passed; not applicable: lock, frozen, rebuilt, levels
   lane 1: SIGNOFF FAIL agrigento_chan_eco (not signed off): 29 passed; failed: equiv
   lane 2: SIGNOFF PASS agrigento_chan_140: 30 passed
   lane 2: grade-checks: every part passed
   lane 2: SIGNOFF PASS agrigento_chan_spare: 30 passed
   lane 2: spare-checks: every part passed
   lane 3: SIGNOFF FAIL agrigento_chan_metal (not signed off): 29 passed; failed: equiv
   lane 3: metal-checks: every part passed
   lane 3: SIGNOFF PASS agrigento_chan_power: 30 passed; not applicable: lock, rebuilt, levels, faults
   lane 3: power-checks: every part passed
   lane 3: POWER MUTANTS PASS

Release 1.5 is signed off. Release 1.1's equivalence check left 28 of 4,329
registers undecided and release 1.4's 26 of 4,405, both in u_pfb.acc as
before, and the flow's equivalence checker proved both final netlists equal
to their patched sources (``make eco-equiv`` and ``make metal-equiv``, exit
0). Both items stay open as ``tool:`` rows. Every own script of releases 1.0
to 1.4 passed, and ``make signoff`` ended with an error on the two open
verdicts alone. The clone stood outside the project's tree, so sign-off's
lock check was not applicable there.

All seven layouts came out byte for byte as in runs 26 and 27:

.. code-block:: text

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def

.. list-table:: Figures of run 29 (sign-off's)
   :header-rows: 1

   * - Release
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - IR drop
     - Port skew (ns)
   * - 1.0
     - PASS
     - +1.462
     - +0.105
     - 39.087
     - 0.16%
     - 0.080
   * - 1.1
     - FAIL (equiv, open)
     - +1.462
     - +0.108
     - 39.022
     - 0.16%
     - 0.085
   * - 1.2
     - PASS
     - +0.374
     - +0.085
     - 47.011
     - 0.30%
     - 0.132
   * - 1.3
     - PASS
     - +0.390
     - +0.104
     - 47.314
     - 0.25%
     - 0.081
   * - 1.4
     - FAIL (equiv, open)
     - +0.390
     - +0.102
     - 47.244
     - 0.25%
     - 0.177
   * - 1.5
     - PASS
     - +0.262
     - +0.091
     - 41.682
     - 0.28%
     - 0.483

Release 1.5's figures equal runs 27 and 28. Lane 3 is the longest, and release 1.4's own scripts are its largest part.
