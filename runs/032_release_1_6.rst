Run 32: release run of release 1.6
==================================

A clean checkout of 42452b5, the commit that declares release 1.6, with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 99 minutes
(14:02 to 15:41), against 107 minutes for six releases in run 29. The clone
stood beside the project's own tree, so sign-off's lock check compared it
with the locked files and passed (31 checks a release, where run 29 had 30).
The build of all seven layouts, their GDS and views took 10 minutes at the
layout steps' eight threads. The three lanes then ran side by side, each
sign-off at five cores: lane 1 (releases 1.0 and 1.1) ended after 86
minutes, lane 2 (1.2, 1.3 and 1.6) after 73, and lane 3 (1.4 and 1.5) after
89. Release 1.6's sign-off took 24 minutes of lane 2.

.. code-block:: text

   lane 1: SIGNOFF PASS agrigento_chan: 31 passed; not applicable: frozen, rebuilt, levels
   lane 1: SIGNOFF FAIL agrigento_chan_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_140: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: grade-checks: every part passed
   lane 2: SIGNOFF PASS agrigento_chan_spare: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: spare-checks: every part passed
   lane 2: SIGNOFF PASS agrigento_chan_1p: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: single-port-checks: every part passed
   lane 2: SINGLE PORT MUTANTS PASS
   lane 3: SIGNOFF FAIL agrigento_chan_metal (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 3: metal-checks: every part passed
   lane 3: SIGNOFF PASS agrigento_chan_power: 31 passed; not applicable: rebuilt, levels, faults
   lane 3: power-checks: every part passed
   lane 3: POWER MUTANTS PASS

Release 1.6 is signed off: SIGNOFF PASS with ``--release``, its record check
within 2% of run 31's rows, and every own script passed. Its figures equal
run 31's (41.768 mW, setup +0.229 ns, shift +1.214 ns, hold +0.104 ns, port
skew 0.406 ns, 1,591,474 um2, drop 0.21%), and record 031 compares them with
release 1.5's.

Releases 1.0, 1.2, 1.3 and 1.5 passed again with their own scripts. Releases
1.1 and 1.4 fail on their open equivalence ``tool:`` rows alone, tried again
here: 28 of 4,329 and 26 of 4,405 registers stay undecided in the
filterbank's multiply-accumulate, as in run 29, and ``make eco-equiv`` and
``make metal-equiv`` exit 0. Release 1.0's own scripts, the crossing premises
and the bench at TAPS = 4 and 6 passed in lane 1 before release 1.1's part.
The make target ends with exit 2 on those two verdicts.

Every layout came out byte for byte as in record 030:

.. code-block:: text

   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def
   0b74da2825a9c03d61847b30855ecf6a389598ef707e915ea9db48c08fb1ecd6  agrigento_chan_1p/final/agrigento_chan.def
