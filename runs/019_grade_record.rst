Run 19: the 140 MHz grade signed off and recorded
=================================================

Run 18's layout of the grade signed off again with ``--record`` at commit
a8dd5f1, whose layout inputs equal those of 545d4fe. The verdict was SIGNOFF
PASS with 30 checks (the record check does not apply to a recording run),
and the rows for agrigento_chan_140 were added to ``runs/signoff.csv``. Every
figure equals run 18's.

.. code-block:: text

   PASS  bench        16 of 16 items passed
           clock/core_clk  period_ns is 7.143; the runs applied 7.143 ns
           clock/axi_clk   period_ns is 17.391; the runs applied 8.695, 12.44, 17.39, 61.3 ns
   PASS  slack        42 of 42 items passed
           setup/func/slow_1p08V_125C  0.37408 ns, u_delay.u_bank_odd.u_macro/B_DOUT[29] to u_delay.word_odd[29]
           hold/func/fast_1p32V_m40C   0.085321 ns, u_delay.access_data[9] to u_delay.u_bank_odd.u_macro/A_DIN[9]
   PASS  mutants      2 of 2 items passed
           survivors 3, 19 and 99, as in releases 1.0 and 1.1
   SIGNOFF PASS agrigento_chan_140: 30 passed; not applicable: rebuilt, levels, faults, record

The bench check shows that sign-off's runs applied 7.143 ns on core_clk and
the timed 17.391 ns on axi_clk, besides the three ratio runs.

Own scripts
-----------

``make grade-checks`` ran on the same layout, and every part passed.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - 8,687 bits through 8 chains of 542 and 541 registers
   * - four-state, final netlist
     - 602 samples, no unknown control output
   * - skew, slow corner
     - core_clk insertion 1.323 to 1.732 ns (mean 1.509), skew 204 ps, port spread 104 ps (func) and 122 ps (shift); SRAM clocks 0.817 to 0.832 ns ahead of the mean
   * - model loop
     - +0.963 ns, ``u_model.d1[1]`` to ``u_model.d1[71]``, no exception names the unit
   * - bank read
     - +0.344 ns, ``u_delay.u_bank_odd.u_macro`` to ``u_delay.word_odd[29]``, B_CLK at 0.716 ns
   * - floorplan and scan
     - passed at the floorplan (52.12%) and after stitching (57.27%), 4,329 of 4,329 scan flops on chains
   * - crossing premises at 7.143 ns
     - 12 runs pass on the patched sources; each of the three broken copies trips its check (in 12, 7 and 12 runs)
   * - views' read-back
     - every port within 20.1 ps at slow and 7.2 ps at fast (tolerance 30 ps)
   * - excepted endpoints
     - 4,028 (2,020 func, 2,008 shift), as in release 1.1
   * - abstract against release 1.1's
     - equal outside obstructions and the pins' antenna figures, which differ on 379 pins

The bank read report was first seen to fail on broken copies of the report:
a negative slack, the section removed, another corner and a section without a
path each ended with exit 1.

Sign-off's equivalence check of release 1.1
--------------------------------------------

The open item of release 1.1 was tried again with sign-off 1.6d on a clean
build of 545d4fe (``--only equiv``, four threads). It still left 31 registers
of ``u_pfb.acc[1]`` undecided, so the item stays in ``signoff/pending``.

Not checked
-----------

The bench at other TAPS lengths was not run on the grade, since the grade
changes no RTL. The pins' antenna figures of the abstract were compared with
nothing. A chip's antenna check must read them from the grade's own abstract.
