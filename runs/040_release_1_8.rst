Run 40: release run of release 1.8
==================================

A clean clone of commit 3dc94ef, which declares release 1.8, with an empty
build folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 127 minutes
(02:45 to 04:53), against 108 minutes for eight releases in run 35. The
clone stood beside the tree, so the lock check ran. The build of all nine
layouts, their GDS and views took 16 minutes at the layout steps' eight
threads. The three lanes then ran side by side, each sign-off at five cores:
lane 1 (releases 1.0, 1.1 and 1.6) ended after 105 minutes, lane 2 (1.2,
1.3, 1.7 and 1.8) after 111, and lane 3 (1.4, 1.5 and release 1.8's power
during a self-test) after 96. Release 1.8's sign-off took about 33 minutes
of lane 2, with the other lanes' runs beside it.

.. code-block:: text

   lane 1: SIGNOFF PASS agrigento_chan: 31 passed; not applicable: frozen, rebuilt, levels
   lane 1: SIGNOFF FAIL agrigento_chan_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 1: SIGNOFF PASS agrigento_chan_1p: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_140: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_spare: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_mbist: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_retention: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: RETENTION FAULT RUN PASS
   lane 2: retention-checks: every part passed
   lane 2: lane 2: exit 0
   lane 3: SIGNOFF FAIL agrigento_chan_metal (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 3: SIGNOFF PASS agrigento_chan_power: 31 passed; not applicable: rebuilt, levels, faults
   lane 3: SIGNOFF PARTIAL agrigento_chan_retention_test (not signed off): 2 passed; ...

Release 1.8 passed every check with ``--release``, lock and record
included, with run 38's figures: setup +0.258 ns, hold +0.111 ns, power
42.031 mW, no cell added, moved or resized. Its own scripts passed: ``make
retention-checks`` (release 1.7's scripts on its files, the idle check, the
spare report and its bad inputs, the mask-layer XOR, the abstract against
release 1.7's and the access count on the final netlist), the fault run and
the deliberate bugs (``BUGS PASS``). The second configuration gave 37.055 mW
during an unpaused self-test again, with power and ir passing.

Releases 1.0, 1.2, 1.3, 1.5, 1.6 and 1.7 passed again with their own
scripts and deliberate bugs, and release 1.7's early sign-off and stitched equivalence, which
moved here from CI, passed. Releases 1.1 and 1.4 failed only on their open
equivalence rows, tried again here: 28 and 26 registers of the filterbank's
multiply-accumulate stay undecided, as in run 35.

Every layout came out byte for byte as in record 036:

.. code-block:: text

   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def
   0b74da2825a9c03d61847b30855ecf6a389598ef707e915ea9db48c08fb1ecd6  agrigento_chan_1p/final/agrigento_chan.def
   c5dd1c06e55e6278588482b88c63615430bfea0eac2cb9252895c6de27f56964  agrigento_chan_mbist/final/agrigento_chan.def
   018d30a5ca3ca3b5f8d8ec559323f820d51d21d8e866cee8e3e227702c45a4a8  agrigento_chan_retention/final/agrigento_chan.def
