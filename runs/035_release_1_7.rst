Run 35: release run of release 1.7
==================================

A clean clone of commit feabc62, which declares release 1.7, with an empty
build folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 108 minutes
(20:18 to 22:06), against 99 minutes for seven releases in run 32. The clone
stood beside the tree, so the lock check ran. The build of all eight
layouts, their GDS and views took 11 minutes at the layout steps' eight
threads. The three lanes then ran side by side, each sign-off at five cores:
lane 1 (releases 1.0 and 1.1) ended after 85 minutes, lane 2 (1.2, 1.3, 1.6
and 1.7) after 97, and lane 3 (1.4 and 1.5) after 89. Release 1.7's sign-off
took 25 minutes of lane 2.

.. code-block:: text

   lane 1: SIGNOFF PASS agrigento_chan: 31 passed; not applicable: frozen, rebuilt, levels
   lane 1: SIGNOFF FAIL agrigento_chan_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_140: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_spare: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_1p: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_mbist: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: mbist-checks: every part passed
   lane 2: MBIST BANK MUTANTS PASS
   lane 3: SIGNOFF FAIL agrigento_chan_metal (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 3: SIGNOFF PASS agrigento_chan_power: 31 passed; not applicable: rebuilt, levels, faults

Release 1.7 passed every check with ``--release``, lock and record
included, with run 34's figures: setup +0.267 ns, hold +0.111 ns, power
42.026 mW, port skew 0.377 ns, drop 0.29%. Its own scripts passed:
``make mbist-checks``, the fault run (``FAULT RUN PASS``), the self-test's
deliberate bugs (``BUGS PASS``) and release 1.6's bank bugs on its sources.
Release 1.6's early sign-off and the equivalence of its stitched netlist,
which moved here from CI, passed (SIGNOFF PARTIAL with 4 passed, and the
flow's checker's verdict EQUIVALENT).

Releases 1.0, 1.2, 1.3, 1.5 and 1.6 passed again with their own scripts.
Releases 1.1 and 1.4 failed only on their open equivalence rows, tried again
here: 28 and 26 registers of the filterbank's multiply-accumulate stay
undecided, as in run 32.

Every layout came out byte for byte as in records 033 and 034:

.. code-block:: text

   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def
   0b74da2825a9c03d61847b30855ecf6a389598ef707e915ea9db48c08fb1ecd6  agrigento_chan_1p/final/agrigento_chan.def
   c5dd1c06e55e6278588482b88c63615430bfea0eac2cb9252895c6de27f56964  agrigento_chan_mbist/final/agrigento_chan.def

CI
--

``.ci/run`` on a clean clone of commit f9844e4 with an empty build folder
took 12.1 minutes (727 s) and passed, package installation included, against
21.6 minutes in record 030. The shared build takes about a minute, and the
lanes then run side by side: release 1.0 with release 1.6's function checks,
releases 1.1 to 1.5, and release 1.7. The commits from f9844e4 to feabc62
changed documents alone.

The comparison of releases 1.6 and 1.7 is in record 034.
