Run 33: release 1.7's first layouts and sign-off
================================================

Run 33 took release 1.7 from its first synthesis to a full sign-off that
failed only for want of a record row. It also rebuilt releases 1.0 to 1.6
from a clean clone of commit 53da5c1, which changed ``flow/report.tcl``, the
``Makefile`` and the make includes, and every final DEF came out byte for
byte as in record 032 (5 minutes 22 seconds at eight threads):

.. code-block:: text

   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   c47f3c3f545ce3ee6a72f485ae1d18408422a836900ac386ae7d6275499ea1b8  agrigento_chan_metal/final/agrigento_chan.def
   cdab10cdf5721fff37e0b520295e32dc495cec1c95ff51cc0bca1eacc1a409a6  agrigento_chan_power/final/agrigento_chan.def
   0b74da2825a9c03d61847b30855ecf6a389598ef707e915ea9db48c08fb1ecd6  agrigento_chan_1p/final/agrigento_chan.def

Area
----

The first patch (2508236) gave one compare for each macro with its inputs
gated, and added 17,146 um2 at synthesis, over the 15,000 um2 budget and
past the floorplan check's 53.0%. The encoder trees were the largest part
(about 1,600 um2 a macro), so the compares lost their registers and the two
banks shared one encoder. That gave 12,520 um2 (52.82% at the floorplan).

Pins and the first sign-off
---------------------------

The first layout dealt the pins out in release 1.0's order, as release 1.6
does, and the placer chose other places along the east edge for the new
netlist. A partial sign-off (logic, timing, layout and decks) failed frozen
on 45 moved pins (``chan_tdata[16]`` from y = 490.88 to 516.08 um), and
power and ir on the bench's version 0x06. The layout now takes every pin from
release 1.6's floorplan (``FLOW_PINS_DEF``), and ``make mbist-lef`` finds
the abstract's 473 pins with release 1.6's shapes.

A scan_en connection lost
-------------------------

With the copy's bench at version 0x07, the workload, hold and axi_reset runs
failed on coefficient reads (operation 1075: 0x5e for 0x3e). The patch had
dropped ``.scan_en`` from the ``u_pfb`` instance while removing the port from
two other instances, so the filterbank's clock gates had a floating test
pin in simulation. Sign-off's equivalence check had passed, since it compares
the netlist with the same sources. The connection is restored, and a lint
of the patched sources shows no missing pin.

Table read
----------

With the two tables sharing an encoder, the table read came out at
+0.08 ns at the flow's parasitics (release 1.6: +0.18 ns): the encoder drew
both phasor registers away from their tables' DOUT pins. One compare for
each table took it to +0.22 ns for 840 um2 more (13,634 um2 in all). The
route then left the FFT's twiddle multipliers at +0.10 ns, under the power
recovery's floor of 0.15 ns, so the recovery stage of 1.7 now repairs setup
on the routed parasitics first (``recover_setup_repair`` in
``mbist/settings.tcl``), which gave +0.204 ns.

Sign-off
--------

The full sign-off of that layout (DEF c5dd1c06...) took 24 minutes at eight
cores. It passed every check but record, since ``runs/signoff.csv`` had no
row for the configuration yet: setup +0.267 ns, hold +0.111 ns, power
42.026 mW, DRC 0, LVS clean. Run 34 repeated it with ``--record``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for agrigento_chan_mbist: run once with --record, and commit it
   SIGNOFF FAIL agrigento_chan_mbist (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
