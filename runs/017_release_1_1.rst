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
The shift-mode setup slack fell from +2.098 to +1.617 ns and stays positive.
Its path was read after the run (`Shift-mode setup`_). The ECO's excepted
endpoints are the new registers' inputs under the register port's crossing
bounds, which the same exceptions cover.

Shift-mode setup
----------------

In release 1.1 the worst shift-mode setup path at the slow corner runs from
``u_bridge.req_addr[3]`` to ``u_regs.rsp_rdata_q[0]/D``. It is timed under the
common constraints' bound of one core period (8.695 ns, clock latency
ignored) from the held request to core_clk, and with 40 ns clocks these
bounds are the only close paths in shift mode. Func mode times the same bound
with the same slack, but its worst path is a core_clk path at +1.462 ns, so
only the shift figure moved. The ECO's clock change plays no part, since the
bound ignores clock latency.

The read patch puts ``eco_read_count_0`` (``sg13g2_a21o_2`` after repair)
between the multiplexer's last gate ``_39216_`` and the register.
``flow/eco.tcl`` places the gate at the mean of the cells it connects to.
These include its count register ``u_regs.clip_count_q[0]``, 215 um south of
the response register, and the word-7 decode that drives all 16 patch gates.
The gate lands at (644.6, 699.3) um, 68 um south of the register at
(695.0, 767.3) um, and the multiplexer's output net grows from 0.023 to
0.040 pF. At the start of the path the ECO adds three loads to
``u_bridge.req_addr[3]`` (two gates of the read decode and one cone cell), and
repair moved five of the register's former loads behind a new ``fanout6852``
(``sg13g2_buf_8``).

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        5    0.066    0.237    0.526    0.526 ^ u_bridge.req_addr[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        5    0.066    0.077    0.227    0.765 ^ fanout6852/X (sg13g2_buf_8)
        ...
        1    0.020    0.133    0.175    5.642 v _39214_/Y (sg13g2_nor2_1)
        1    0.040    0.632    0.581    6.224 ^ _39216_/Y (sg13g2_o21ai_1)
        1    0.017    0.095    0.337    6.567 ^ eco_read_count_0/X (sg13g2_a21o_2)
                      0.095    0.002    6.569 ^ u_regs.rsp_rdata_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                               8.695    8.695   max_delay
                              -0.333    8.362   library setup time
                                        1.793   slack (MET)

.. list-table:: The path with the flow's parasitics
   :header-rows: 1

   * - Part of the path
     - Release 1.0
     - Release 1.1
     - Change
   * - arrival at ``_39214_/Y``, address buffer included
     - 5.576 ns
     - 5.642 ns
     - +66 ps
   * - ``_39216_`` and its output net
     - 0.403 ns
     - 0.588 ns
     - +185 ps
   * - ``eco_read_count_0`` and its output net
     -
     - 0.339 ns
     - +339 ps
   * - setup time of ``u_regs.rsp_rdata_q[0]``
     - 0.435 ns
     - 0.333 ns
     - -102 ps
   * - slack
     - +2.281 ns
     - +1.793 ns
     - -488 ps

The new address loads also slow response bits that the patch leaves alone.
``rsp_rdata_q[25]`` is fed from ``req_addr[5]``, whose new load
``eco_read_middle_zero`` sits 290 um from the register with no buffer, and
its slack fell from +2.392 to +2.098 ns.

Both layouts were timed with OpenSTA at the slow corner, with the shift
constraints, 5% OCV and each layout's final netlist and SPEF. Release 1.0's
final layout in the build folder is run 16's, whose sign-off figures equal
run 17's. The build folder's ECO is also run 16's, from before the clock
change, so the ECO and finish steps were run again in a scratch folder on
that database with run 16's patched synthesis and cone. The patch, the RTL
and the synthesis script have not changed since. The steps ran at four
threads against the make include's eight and repeated run 17's ECO figures:
181 cells added, 21 buffers and one hold buffer, 317 fill and decap cells
replaced, 176 new fill cells, 265 nets rerouted and a largest move of
81.5 um.

The flow's parasitics put the slack about 180 ps above sign-off's, which
extracts its own (+2.281 against +2.098 ns for release 1.0, +1.793 against
+1.617 ns for release 1.1). Sign-off's figures were therefore not reproduced
within 20 ps, but the change between the releases agrees within 7 ps (-488
against -481 ps). Sign-off's reports from run 16 name the same path, at
+1.654 ns on that run's ECO layout, where this reading gives +1.831 ns. In
release 1.0 sign-off's worst shift path ends at ``rsp_rdata_q[25]``
(+2.098 ns), and ``rsp_rdata_q[0]`` follows at +2.139 ns.

No change was made, since the slack is positive in both modes. Placing each
patch gate beside its response register would win back most of the longer
output net. That was not tried.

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
chip-level timing run, only by the project's own read-back. The shift-mode
path was read with the flow's parasitics, not sign-off's, and the ECO layout
made again for that reading was not signed off.
