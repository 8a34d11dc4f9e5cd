Run 2: first pass to GDS and sign-off at TAPS = 3
=================================================

The RTL at TAPS = 3 of commit 63ea5ca went from synthesis through scan
stitching, clock trees, routing and the GDS merge, and the whole sign-off ran
on it once (``make signoff`` from an empty build folder). The working tree
also held the bench and case changes later committed in 9b56fe4 and the flow
changes committed in a49549f and d53a8bf.

Sign-off verdict: **SIGNOFF FAIL**, 28 checks passed, two failed.

.. code-block:: text

   FAIL  drc     rule/M5.b: 235 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um'
                 at (835.08, 110.02), (835.08, 306.58), (835.08, 208.30) and 232 more
   ERROR record  runs/signoff.csv has no row for agrigento_chan

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typ / fast
     - +1.548 / +3.332 / +3.608 ns
   * - setup slack, shift, slow
     - +1.843 ns
   * - hold slack, worst (fast corner)
     - +0.091 ns
   * - placed cells (sign-off's count)
     - 36,842, utilization 59.3%
   * - clock skew, port skew, clock-pin slew
     - 214 ps, 99 ps, 87 ps
   * - power (workload, typical corner)
     - 40.8 mW
   * - static IR drop, fed over every TopMetal1 strap
     - 0.18% (2.2 mV)
   * - router violations, antenna, LVS
     - 0, clean, clean
   * - mutants, coverage
     - 28 of 30 and 19 of 20; lines 100%, branches 99.2%

Cause of the DRC markers
------------------------

Every marker lies where a supply via stack from a Metal1 rail up to a
TopMetal1 strap passes a Metal5 strap of the other net. The core's Metal5
straps were meant to run midway between two rails, but the offset put the
strap's centre 1.19 um from a rail instead of 1.89 um, so the stack's Metal5
pad on that rail came within 0.18 um of the strap. Centring the straps
(commit 7e6a3f3) leaves 0.88 um, and the
router's own check of the routed database then found no marker.

Two earlier faults of the same pass, found by a sign-off run on an
intermediate layout, were mended before this run: 90 ports met logic with no
buffer (now ``buffer_ports`` at placement), and the shift mode bounded
core_rst_n into axi_clk at 8.695 ns although the port carries a 10 ns input
budget there (-3.36 ns); that bound now stands in the functional constraints
only.

Not run in this pass: the IR drop with the chip's feed points (the check fed
every TopMetal1 strap over its whole length), and the record of the figures.
