Run 20: release run of releases 1.0, 1.1 and 1.2
================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
97e562a, the commit that declares release 1.2, with an empty build folder, in
104 minutes. It rebuilt release 1.0, signed it off and ran its own scripts,
built the ECO of release 1.1 on it, signed that off and ran its checks, then
built the 140 MHz grade from its own synthesis, signed it off and ran
``make grade-checks``.

.. list-table:: Verdicts
   :header-rows: 1

   * - Configuration
     - Verdict
   * - agrigento_chan (release 1.0)
     - SIGNOFF PASS, 31 checks, record and fault check included
   * - agrigento_chan_eco (release 1.1)
     - SIGNOFF FAIL, 30 checks passed; equiv failed
   * - agrigento_chan_140 (release 1.2)
     - SIGNOFF PASS, 31 checks, record and frozen check included

Release 1.1's one failure is the open item of ``signoff/pending``, which a
release run does not let pass. It left 31 registers undecided, as in run 16
and record 019:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1022 s
           error registers: 31 of 4329 registers' next states are undecided:
           u_pfb.acc[1][0][10], u_pfb.acc[1][0][11], ... and 26 more

``make eco-equiv`` in the same run proved release 1.1's final netlist equal
to the patched RTL (exit 0). The make target ended with exit 1 on that
sign-off verdict alone. Every own script passed on all three releases.

.. list-table:: Sign-off figures of run 20
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - setup WNS, func, slow
     - +1.462 ns
     - +1.462 ns
     - +0.374 ns
   * - hold, worst
     - +0.105 ns
     - +0.108 ns
     - +0.085 ns
   * - clock skew, port skew
     - 137 ps, 80 ps
     - 143 ps, 85 ps
     - 215 ps, 132 ps
   * - power at the workload
     - 39.1 mW
     - 39.0 mW
     - 47.0 mW
   * - synthesized cells
     - 29,698
     - 29,732
     - 29,974
   * - excepted endpoints
     - 3,960
     - 4,028
     - 4,028

Each figure equals that of run 17 (releases 1.0 and 1.1) or run 19 (release
1.2), and the record check of releases 1.0 and 1.2 passed.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - scan shift
     - 8,633 bits
     - 8,999 bits
     - 8,687 bits
   * - model loop, slow
     - +1.750 ns
     - +1.750 ns (floor +1.700)
     - +0.963 ns
   * - bank read, slow
     - +1.724 ns
     - +1.726 ns
     - +0.344 ns
   * - four-state, final netlist
     - passed
     - passed
     - passed
   * - views' read-back
     - every port within 30 ps at both corners
     - the same
     - the same
   * - abstract compared
     -
     - equal to 1.0's apart from obstructions
     - equal to 1.1's apart from obstructions and the antenna figures of 379 pins

Release 1.0 also passed four-state on the RTL, the floorplan check, the
premises and TAPS runs and the excepted-endpoint count. Release 1.1 passed the
count bugs (eight caught, the listed survivor surviving) and its equivalence
proof. Release 1.2 passed the floorplan check, the premises at 7.143 ns and
the excepted-endpoint count. The skew report of release 1.2 gives the SRAM
clocks 0.817 to 0.832 ns ahead of the mean at the slow corner, as in run 19.

Releases 1.0 and 1.1 unchanged
------------------------------

The files that record 018 compared were compared again with run 17's:

.. code-block:: text

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def

All three are equal to run 17's, so the grade's changes to the shared
scripts left both releases as they were.

CI on a clean clone of 97e562a with an empty HOME passed in 16.4 minutes,
run at the same time as this run.
