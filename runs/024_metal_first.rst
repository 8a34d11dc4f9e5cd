Run 24: first layout and sign-off of release 1.4
================================================

Release 1.4's first complete build: the copy with ``eco/output_mute.patch``,
its synthesis, the metal stage on release 1.3's final database, the route of
the touched nets, the finish step, GDS and views, one whole sign-off run of
``signoff/agrigento_chan_metal.toml`` and every own script. The sources and
scripts are those of commit 53066b8. The run also gives CI's time and the
rebuild of releases 1.0 to 1.3.

CI and rebuilds
---------------

``.ci/run`` on a clean clone of 057e86d, main with release 1.4's lock and
nothing else of it, passed with an empty HOME in 685 s (11.4 minutes). That
figure had not been taken since the grade's part moved to ``make signoff``.

A clean clone of 53066b8 with an empty build folder ran
``make final eco grade spare metal`` in 345 s. Releases 1.0 to 1.3 came out
byte for byte as in run 23, and release 1.4's routed DEF equalled the one of
the development folder::

   c85c535c6e78dd2cd5f8111bee1c80e2e1754e0aefbba55c3c7dca9a96a6c560  agrigento_chan/synth/synth.v
   cc70e4bbb34c8b24ece4297ebc7fd547b437a4bd0622f9d33019262b85cd71fa  agrigento_chan/final/agrigento_chan.def
   c32ff3755bc65121c1bd5b33ee80eb60c33095982eb050f69073f8490ede2d3e  agrigento_chan_eco/final/agrigento_chan.def
   b92fab908e56257b8b7bc06f1cd28cda4854e7e82d42cb2ef73f00b8378ac4b4  agrigento_chan_140/final/agrigento_chan.def
   6e8e6ebe2e267d254d245e57d1b76eb3fa17a817953f3c2683f3e0815f8c19d9  agrigento_chan_spare/final/agrigento_chan.def
   259c5e402104f8bec2c38ea79a189ad81d3a38f43ae75dcd43c1cd0235848aa3  agrigento_chan_metal/final/agrigento_chan.def

Sources
-------

The patch's first form gave the 38 clusters as single instances with escaped
names (``\u_spare[16]``), which synthesis named as release 1.3's array does.
Sign-off's rtl check stopped on it: its reader builds an identifier with the
escaped name's trailing space and refuses it. The patch now keeps release
1.3's instance array and gives every cluster ``chan_spare_cluster_open`` with
a per-cluster select, low for 36 of them, which then synthesize to release
1.3's tied cells. All 798 spare cells of the new synthesis have release 1.3's
names and masters, and only ``u_spare[16].u_ff_0``, ``u_spare[36].u_ff_0``
and ``u_spare[36].u_cg`` connect otherwise. The synthesis has 30,869 cells.

Metal stage and route
---------------------

The query found every object on release 1.3's final netlist::

   metal_query: control_write _17218_
   metal_query: read_data net2747
   metal_query: read_select _08879_
   metal_query: read_select_n _15162_
   metal_query: valid_data _17384_
   metal_query: frame_start_source u_fraction.f_frame_start

The stage's first rounds stopped on what the database holds, each fixed in
the script: an open output still has a net of its own with no load, which is
taken; spare cells, ties and revision cells are dont_touch (ODB-0370), which
the stage clears for its edits and sets again; run_q's reset net already has
8 loads, so mute takes the nearest net of the register file's reset tree;
the frame decision's gated clock has no other sink, so its chain link is
taken on a leaf nearby. The last round::

   metal: mute repeaters in clusters 22 28 33 37
   metal: u_spare\[16\].u_ff_0/CLK on clknet_leaf_75_core_clk (6 loads), 97 um from its driver
   metal: u_spare\[36\].u_cg/CLK on clknet_leaf_362_core_clk (6 loads), 16 um from its driver
   metal: u_spare\[16\].u_ff_0 joins the chain after u_regs.armed_q$_DFF_PP0_, before u_model.swap$_DFF_PP0_ (346 um)
   metal: u_spare\[36\].u_ff_0 joins the chain after u_fraction.f_data\[31\]$_DFF_P_, before u_fraction.f_data\[23\]$_DFF_P_ (60 um)
   metal: 16 spare cells used, 51 nets to route

The first scratch route stopped with DRT-0073: four output pins of the used
spares had no access point, because release 1.3's router had run other nets
over the open pins. The route step now also routes every net with wire or
via on Metal1 or Metal2 over a pin of the touched spare and revision cells,
33 nets, two clock nets among them. It then routed 84 nets in 2.4 s
(9,166 um, 860 vias, no wire on Metal1) with 35,508 nets held. Sign-off's
frozen check counts 79 nets rerouted: five of the 84 lost their loads and
keep no wire.

The finish step gave no DRC violation and no antenna, setup at the slow
corner +0.299 ns and hold +0.096 ns with the flow's parasitics, as for
release 1.3. ``make metal-paths`` lists the worst path through every touched
net: setup +0.735 ns (the read decode into ``u_regs.rsp_rdata_q[0]``), hold
+0.096 ns (``u_fraction.f_data[31]`` into the frame decision's scan pin at
the fast corner).

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   ERROR equiv        5 of 6 items passed
           error registers: 26 of 4405 registers' next states are undecided: u_pfb.acc[0][1][10], u_pfb.acc[0][1][11], u_pfb.acc[0][1][12], u_pfb.acc[0][1][13], u_pfb.acc[0][1][14] and 21 more
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for agrigento_chan_metal: run once with --record, and commit it
   SIGNOFF FAIL agrigento_chan_metal (not signed off): 29 passed; failed: equiv, record

The undecided registers are ``u_pfb.acc[0][1][5:17]`` and
``u_pfb.acc[1][0][5:17]``, the filterbank's multiply-accumulate, which the
change does not touch and which the new synthesis builds in another form.
A run of the equiv check alone with ``patience = 4`` left the same 26. No
register differs, so the item is a fault of the command and stands in
``signoff/pending``. ``make metal-equiv`` proved the final netlist equal to
the patched sources (``EQUIVALENT (exit 0)``, 39 minutes at eight threads),
and sign-off's rtl check passed against them. Run 25 added the record's rows
for the next layout.

.. list-table:: Release 1.4 against release 1.3 (sign-off's figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 22)
     - Release 1.4 (run 24)
   * - setup, func, slow corner
     - +0.390 ns
     - +0.391 ns
   * - setup, shift, slow corner
     - +1.058 ns
     - +0.605 ns (the read-back into ``u_regs.rsp_rdata_q[1]``)
   * - hold, worst
     - +0.104 ns
     - +0.102 ns
   * - clock skew, port skew (shift, slow corner)
     - 125 ps, 81 ps
     - 222 ps, 176 ps (``u_spare[36].u_ff_0``)
   * - port skew, func, slow corner
     - 58 ps
     - 57 ps
   * - clock-pin slew
     - 83.5 ps
     - 83.5 ps
   * - power at the workload
     - 47.3 mW
     - 47.2 mW
   * - drop
     - 0.25% VDD
     - 0.25% VDD, 0.16% VSS
   * - wire, vias
     - 1,840,218 um, 272,177
     - 1,842,686 um, 272,236
   * - cells added, moved, resized, removed
     - not applicable
     - 0, 0, 0, 0

Two figures moved. The frame decision's flip-flop hangs on its clock gate,
which hangs on a leaf without the tree's balancing, so its clock arrives
0.18 ns after the mean. That raises the skew and the shift mode's port
skew, far inside the 1.2 ns bound, and its only data paths, from mute and
into the valid gating, have slack to spare. The read-back's inverter
(``u_spare[16].u_inv_0``, drive 1) drives the 435 um from cluster 16 to the
response register, 119 fF with a slew of 0.75 ns at the slow corner, within
the limits. That path became the shift mode's worst, +0.605 ns against the
crossing bound, and the branch to cluster 16 on the decode net slowed bit 0's
read to +0.638 ns. Run 25 moved the read-back and won the slack back.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - PASS, 8,685 bits through 8 chains, chains 4 and 5 at 542
   * - four-state, final netlist
     - PASS, ID and CONTROL read known
   * - skew (own report, slow corner)
     - core_clk 219 ps, port spread 53 ps in func mode
   * - model loop
     - +1.089 ns, u_model.p1[3] to u_model.p[79]
   * - bank read
     - +0.354 ns
   * - floorplan and scan (``make metal-floorplan``)
     - PASS on 1.3's floorplan and 1.4's final layout, 4,331 scan flops on the chains
   * - crossing premises at 7.143 ns
     - PASS
   * - views read back
     - PASS, every port within 16.5 ps at both corners
   * - excepted endpoints
     - 4,032 over both modes
   * - spare report (``make metal-check``)
     - PASS, 16 used cells named, 592 other spare cells tied, version 0x04
   * - spare report's bad inputs
     - 5 wrong lists of used cells each fail, the right one passes
   * - abstract against 1.3's
     - PASS, pins equal, antenna figures equal on every pin
   * - deliberate mute bugs
     - 6 of 6 caught, each in test=mute
   * - mask XOR against 1.3's GDS
     - 8 of 35 layers changed: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

The abstract comparison first failed, since the DEF that the route reads back
orders the supply pins another way. It now compares the pins by name, and it
fails on a copy with one VDD strap moved by 20 nm. The floorplan check now
decodes routed wires, which it had never met on a stitched layout, and reads
the used spares from the stage's list. It fails on a copy of the final DEF
with one Metal5 segment moved to TopMetal1, and on the final DEF without the
list, where the used spares count as untied.
