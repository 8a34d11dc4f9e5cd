Runs 45 and 46: release run of release 1.9
==========================================

A clean clone of commit 02d4cda, which declares release 1.9, with an empty
build folder ran ``make signoff SIGNOFF_FLAGS=--release`` beside the tree,
so that the lock check ran. It is the first release run in which make
signoff builds only the releases with a layout of their own (1.0, 1.2, 1.3,
1.5, 1.6, 1.7 and 1.9). The build of the seven layouts, their GDS and views
took 9 minutes at the layout steps' eight threads (14:53 to 15:02), and the
three lanes then ran side by side at five cores each, with two more sign-off
runs (run 46) beside them from 15:34. The whole run took 107 minutes (14:53
to 16:40), against 127 for nine releases in run 40. Lane 1 (releases 1.9 and
1.0) ended last; release 1.9's sign-off took about 50 minutes of it on the
loaded machine.

.. code-block:: text

   lane 1: SIGNOFF PASS agrigento_chan_reset: 31 passed; not applicable: rebuilt, levels, faults
   lane 1: reset-checks: every part passed
   lane 1: reset: 5 passed, 0 failed
   lane 1: reset: expected to fail: 5 of 5 cases failed, 0 passed, 0 errors, 1 s, as expected
   lane 1: FAULT RUN PASS
   lane 1: RETENTION FAULT RUN PASS
   lane 1: BUGS PASS
   lane 1: equivalence: exit 0
   lane 1: SIGNOFF PASS agrigento_chan: 31 passed; not applicable: frozen, rebuilt, levels
   lane 1: lane 1: exit 0
   lane 2: SIGNOFF FAIL agrigento_chan_140 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   lane 2: grade-checks: every part passed
   lane 2: SIGNOFF PASS agrigento_chan_spare: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: spare-checks: every part passed
   lane 2: SIGNOFF PASS agrigento_chan_mbist: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: mbist-checks: every part passed
   lane 2: MBIST BANK MUTANTS PASS
   lane 2: lane 2: exit 1
   lane 3: SIGNOFF FAIL agrigento_chan_power (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   lane 3: power-checks: every part passed
   lane 3: POWER MUTANTS PASS
   lane 3: SIGNOFF PASS agrigento_chan_1p: 31 passed; not applicable: rebuilt, levels, faults
   lane 3: single-port-checks: every part passed
   lane 3: SINGLE PORT MUTANTS PASS
   lane 3: lane 3: exit 1

Release 1.9 passed every check with ``--release``, lock and record
included, with run 44's figures (setup +0.245 ns, hold +0.107 ns, power
41.897 mW), and every own script passed on it: ``make reset-checks``
(release 1.7's scripts on its files, the reset timing with both bad inputs
failing, the spare report, the abstract against release 1.7's and the
access count on the final netlist), the bench of ``tests/reset`` on its
sources and, failing every case, on release 1.8's, the fault runs and
deliberate bugs, the early sign-off and the stitched equivalence.

Releases 1.0, 1.3, 1.6 and 1.7 passed again with their own scripts,
deliberate bugs, early sign-offs and stitched equivalence, and the abstract
checks of releases 1.2 and 1.5, which now compare with releases 1.0 and 1.3,
passed. Releases 1.2 and 1.5 failed on frozen alone. Their configurations compared
ports, pins and outline with the layouts of release 1.1's ECO and release
1.4's metal change, which this make signoff no longer builds. Those two
changes kept the pins and outlines of releases 1.0 and 1.3, so commit
5b3d65a points both at those layouts. Run 46 signed off both again with
``--release`` on a clone of 5b3d65a, on run 45's layouts copied unchanged:

.. code-block:: text

   SIGNOFF PASS agrigento_chan_140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS agrigento_chan_power: 31 passed; not applicable: rebuilt, levels, faults

Every layout came out byte for byte as in records 040 and 041:

.. code-block:: text

   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def
   0b74da2825a9c03d61847b30855ecf6a389598ef707e915ea9db48c08fb1ecd6  agrigento_chan_1p/final/agrigento_chan.def
   c5dd1c06e55e6278588482b88c63615430bfea0eac2cb9252895c6de27f56964  agrigento_chan_mbist/final/agrigento_chan.def
   e607eb23c40509dd491887a33d1924d14e116c393c53bb81dae635881ac82038  agrigento_chan_reset/final/agrigento_chan.def

The stitching script now takes spare flip-flops with a clock into the
chains, and the Makefile now names the layout stages' common inputs ahead
of the make includes; neither changed a layout of releases 1.0 to 1.7.

CI (``.ci/run``) passed on a clean clone of 0678bff with an empty build
folder and an empty HOME in 21.2 minutes, with the machine otherwise idle.
All four lanes exited 0; release 1.9's function lane ended last.
