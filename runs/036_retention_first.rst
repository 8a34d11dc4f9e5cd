Run 36: release 1.8's first metal change and sign-off
=====================================================

Run 36 took release 1.8 from its patch to a partial sign-off that failed on
two figures, both caused by where the change tapped release 1.7's nets. The
fixes went into the metal stage, and the layout of run 37 is the one that
release 1.8 keeps.

Rebuilds
--------

A clean clone of commit 52cb01d, with an empty build folder and four layout
threads, rebuilt every release to its GDS in 8 minutes 12 seconds. Releases
1.0 to 1.7 came out byte for byte as in records 033 and 035, and release
1.8's DEF equals that of the working tree, which was built at eight threads:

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

Stepping gate
-------------

Release 1.7's netlist merges the stepping register's condition and its hold
into the same gates, and repair put inverter pairs and buffers between the
register and its loads, so no single enable net could be gated. The stage
therefore moves every load of ``u_mbist.stepping_q`` behind one gate,
stepping AND NOT paused, so that the next-state logic sees no step and the
test arms let go, and holds the register itself with a gate at its D
(D OR (stepping AND paused)). One of the moved loads carried the scan data
to ``u_mbist.address_q[8]`` through two inverters; that SCD pin goes back on
the register's own output. The replayed reference netlist proved equal to
the patched RTL with the flow's equivalence checker in 2,251 s (1,450
compare points, no difference), before any sign-off run.

First sign-off
--------------

The first layout tapped all three resume decodes and the status decode from
cluster 5, 235 um from their drivers, and the element bits straight from the
sequencer's registers. Its sign-off at six cores was stopped after the
timing and layout checks, since the layout was changed under it; by then it
had failed two checks and passed the others it had reached (crossings,
frozen, grid, equiv, antenna and placement among them):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 703 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_mbist.element_q[1]$_DFFE_PP0P_/Q 9 (at most 8)
   FAIL  slack        40 of 42 items passed, 703 s
           fail setup/func/slow_1p08V_125C: -0.027949 ns (at least 0), u_bridge.req_addr[11]$_DFF_P_/Q to u_regs.rsp_rdata_q[10]$_DFF_P_/D

The slack miss is the register port's crossing bound. ``_00687_``, the decode
of address bits 9 to 12, is a NOR4 of drive 1 on the read path to every
response bit, and the 235 um branch to cluster 5 slowed its edge to 1.6 ns.
The stage now joins the first two resume decodes in the cluster nearest
their drivers (cluster 11, 99 um from them), and only the joined net travels
to cluster 5. The element register's bit 1 already drove eight loads, so the
stage looks for a copy with room before it taps any net, and the pause entry
takes release 1.7's OR of element bits 1 and 2 (``_00809_``, one load)
instead of the two bits. A timing-only run on the new layout (run 37,
``--only slack,electrical``) then passed: setup +0.258 ns and hold +0.111 ns.

Spare report
------------

Three used gates keep an input on their cluster's tie cells (the stepping
gate's and the resume's O21AI with B1 high as NOR2s, and an A21OI with B1 low
as a NAND2). Release 1.4's spare report takes any tied input of a used cell
as a forgotten connection and failed on them. The report now accepts a tied
input that the list of used cells declares (``B1=1``), checks that it sits on
a tie cell of the right kind in its own cluster, and still fails on every
other tied input; ``tests/retention/spare_bad_inputs.sh`` shows nine wrong
lists failing, a wrong or undeclared constant among them.
