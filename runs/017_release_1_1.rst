Run 17: release run of releases 1.0 and 1.1
===========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
084f182, the commit that declares release 1.1, with an empty build folder.
It rebuilt release 1.0, signed it off, ran its own scripts, built the ECO of
release 1.1 with the clock change of run 16, signed it off and ran the ECO's
checks.

.. list-table:: Verdicts
   :header-rows: 1

   * - Configuration
     - Verdict
   * - agrigento_chan (release 1.0)
     - SIGNOFF PASS, 31 checks, record and fault check included
   * - agrigento_chan_eco (release 1.1)
     - SIGNOFF FAIL, 30 checks passed, record included; equiv failed

The one failure is the open item of ``signoff/pending``, which a release run
does not let pass:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 656 s
           error registers: 28 of 4329 registers' next states are undecided:
           u_pfb.acc[1][0][10], u_pfb.acc[1][0][11], ... and 23 more

Run 16 left 31 of the same registers undecided. ``make eco-equiv`` in the same
run proved the ECO's final netlist equal to the patched RTL.

Before and after the ECO
------------------------

.. list-table:: Sign-off figures of run 17
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added, moved, removed, resized
     -
     - 181, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 319
   * - placed cells, utilization
     - 34,516, 57.9%
     - 34,697, 58.1%
   * - setup WNS, func, slow
     - +1.462 ns
     - +1.462 ns
   * - setup WNS, shift, slow
     - +2.098 ns
     - +1.617 ns
   * - TNS
     - 0
     - 0
   * - hold, worst
     - +0.105 ns
     - +0.108 ns
   * - power, workload, typical corner
     - 39.09 mW
     - 39.02 mW
   * - static IR drop, worst rail
     - 0.164%
     - 0.164%
   * - clock skew, port skew, clock-pin slew
     - 137 ps, 80 ps, 90 ps
     - 143 ps, 85 ps, 91 ps
   * - core_clk insertion at slow (skew report), min to max
     - 1.206 to 1.505 ns
     - 1.211 to 1.517 ns
   * - excepted endpoints
     - 3,960
     - 4,028

The clock change of run 16 brought the count's registers back into the
tree's spread: sign-off's clock skew was 506 ps and port skew 312 ps there.
The shift-mode setup slack fell from +2.098 to +1.617 ns. It stays positive,
and its worst path was not read in this run. The ECO's excepted endpoints are the new registers'
inputs under the register port's crossing bounds, which the same exceptions
cover.

Own scripts
-----------

Every own script passed. Release 1.0: scan shift (8,633 bits), skew, model
loop (+1.750 ns), four-state on the RTL and the final netlist, floorplan,
premises, TAPS runs (13.5 s), views' read-back, excepted endpoints (3,960).
Release 1.1: scan shift (8,999 bits, chains 2 and 5 at 541 and 555), skew,
model loop (+1.750 ns against its floor of +1.700 ns), four-state on the ECO's
netlist, views' read-back (every port within 14 ps), the two abstracts equal
apart from obstructions, the count bugs (eight caught, the listed survivor
surviving) and the equivalence proof (EQUIVALENT, exit 0, 23 minutes at eight threads).

Not run or not checked
----------------------

Sign-off's DRC ran without density (it reports "density was not checked").
The block carries no metal fill. Neither release's views were read back by a
chip-level timing run, only by the project's own read-back.
