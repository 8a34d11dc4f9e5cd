Run 16: both releases rebuilt and signed off, record renewed
============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 7b70d0f, from an empty
build folder, in 93 minutes. It rebuilt release 1.0 from synthesis to the
views, signed it off with the three ratio runs and the new fault in its
configuration, ran its own scripts, then built the ECO of release 1.1 on that
database and signed it off with its own configuration.

.. list-table:: Verdicts
   :header-rows: 1

   * - Configuration
     - Verdict
     - Notes
   * - agrigento_chan (release 1.0)
     - SIGNOFF PASS, 30 checks
     - the fault check passed: the bridge without its wait fails the 1:1 run
   * - agrigento_chan_eco (release 1.1)
     - SIGNOFF OPEN, 29 checks passed, equiv open
     - frozen layout kept, cells_added 181, cells_moved 0; 31 registers of ``u_pfb.acc[1]`` undecided, as in run 15

Every own script passed on both: scan shift (8,633 bits for 1.0, 8,999 for
1.1 with chains 2 and 5 at 541 and 555), skew, the model loop (+1.750 ns on
both, floor +1.700 ns for 1.1), four-state on the RTL and on both final
netlists, floorplan, premises and TAPS runs, the views' read-back with the
resets judged (every port within 14 ps at both corners on both releases),
excepted endpoints (3,960 on 1.0), the abstracts of 1.0 and 1.1 equal apart
from obstructions, the count bugs (eight caught, the listed survivor
surviving) and the equivalence proof of 1.1's netlist against the patched
RTL (exit 0, 36 minutes at eight threads).

Release 1.0's figures equal those of run 11. The record for 1.0 did not
move, and rows for agrigento_chan_eco were added to ``runs/signoff.csv``.

What it decided
---------------

The skew report of 1.1 showed the count's registers arriving 124 ps after
every other register of core_clk, and the clock skew that sign-off reports
grew from 137 ps to 506 ps and the port skew from 80 ps to 312 ps, inside
their limits but far from release 1.0's.

.. code-block:: text

   clock     mode  corner  registers  insertion min  mean   max    skew
   core_clk  func  slow    4219       1.206          1.343  1.505  0.131   (1.0)
   core_clk  func  slow    4237       0.973          1.350  1.629  0.497   (1.1)

The count's gate had joined the nearest leaf with room, a leaf that drives
the register file's small gates, which the tree drives late, and its 16
registers hung on one buffer level below it. One flag register had joined a
leaf that drives clock gates, which the tree drives early, and arrived at
1.10 ns. The ECO now puts the count's gate on the net of the response
register's gate, whose branch has the same form, with a root buffer and two
leaf buffers below it, and puts the flags on ungated leaves that drive only
registers. On a copy of the database the count then arrived at or before the
latest register of release 1.0 (1.52 ns in the flow's own extraction) and
the flags at 1.46 ns, with the flow's setup and hold slack unchanged. The
release run that follows (run 17) signs off that layout.
