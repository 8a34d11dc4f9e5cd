Hand-off views read back
========================

The hand-off views were built with ``make views`` and read back with
``make views-check`` at commit 6676a30, both with ``SYNTH_THREADS=4
PNR_THREADS=4 LAYOUT_THREADS=4``. At four threads the layout is not the main
build's bit for bit. Its final report gave a setup slack of 1.181 ns and a
hold slack of 0.238 ns (func, slow corner). Each view was read as chip
integration would read it, by OpenROAD (the abstract) or OpenSTA (everything
else), in one session for each view, corner or mode. The logs and tables of every session are in
``build/agrigento_chan/views_check/``.

.. list-table:: What was read and against what
   :header-rows: 1

   * - View
     - Read into
     - Compared with
     - Result
   * - ``agrigento_chan.lef``
     - an empty design with the kit's technology and cell LEFs
     - the frozen outline, the pin table and supply straps of the integration notes
     - pass
   * - ``agrigento_chan_slow.lib``, ``agrigento_chan_fast.lib``
     - a one-cell top under the hand-off port budgets, one corner a session
     - the routed block, flat, with the final SPEF, at the same corner
     - pass, every synchronous port within 30 ps
   * - ``agrigento_chan.v``
     - a link against the slow-corner cell and SRAM Liberty
     - the abstract's pins; open ports and outputs
     - FAIL: 289 cell outputs drive nothing
   * - ``agrigento_chan.spef``, ``agrigento_chan_func.sdc``, ``agrigento_chan_shift.sdc``
     - the linked netlist, one mode a session
     - annotation of every loaded net; warnings of the reads
     - pass

Abstract
--------

The abstract is 1,655.94 x 1,103.96 um, the frozen outline, and of class
BLOCK. Its obstructions cover the die on Metal1 to Metal5 and TopMetal1 and on
nothing else, so TopMetal2 is free. All 473 signal pins lie on the edge and
layer that the integration notes give. The ``ddc_*`` pins lie below every other
west pin, ``chan_*`` within 120 um of mid-height, the north frame bus pins
1.92 um apart and each south pin at the x of its north pin. The supply pins are
TopMetal1 straps 2.2 um wide, 16 of VDD and 17 of VSS, each supply every
100 um.

.. code-block:: text

   lef: PASS, 473 signal pins on their edges and layers, 1655.94 x 1103.96 um, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1

Timing views
------------

The routed block was timed flat from the hand-off netlist and SPEF with the
committed functional constraints, one corner a session, as sign-off times it.
For every port the worst setup and hold slack over its paths was recorded. The
corner's Liberty view was then made the only cell of a top with the block's
ports, driven and loaded as the hand-off SDC says, under that SDC's clocks,
port budgets, case analysis and derates. The exceptions stay out, since they
name inner pins.

The budgets count from the clock arrival at one register clock pin of the
block, the one nearest the mean arrival. The model has no such pin, so each
budget was moved by that pin's arrival in the routed block, late for setup and
early for hold. The Liberty view carries the clock insertion only as a minimum
and a maximum, so integration needs these figures to apply the budgets.

.. list-table:: Reference arrivals in the routed block (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Reference pin
     - Late
     - Early
   * - slow
     - core_clk
     - ``u_fft.u_stage1_lane0.delay_q[3][6]$_DFFE_PP_/CLK``
     - 1.608
     - 1.407
   * - slow
     - axi_clk
     - ``u_bridge.req_wdata[10]$_DFF_P_/CLK``
     - 0.971
     - 0.841
   * - fast
     - core_clk
     - ``scan_lockup_6_45/GATE_N``
     - 0.753
     - 0.660
   * - fast
     - axi_clk
     - ``u_bridge.req_addr[2]$_DFF_P_/CLK``
     - 0.430
     - 0.365

At the fast corner the pin nearest the mean is a lockup latch's gate. Its
arrival is still that of a leaf of the tree.

The model's clock-to-output arcs are nominal, while its setup and hold values
already hold the block's 5% derate. With the derate left out of the top,
``chan_tdata[0]`` and ``fb_out_data[5]`` came out about 100 ps optimistic for
both setup and hold. With it, as the chip applies it, the outputs match.

The tolerance is 30 ps on every slack. A Liberty view lumps each input net
into one pin capacitance, so the driver in front of it is timed into the whole
net while the view's arcs already hold that net's wire delay. The axi_clk pin
holds 0.112 pF, four times core_clk's, and every axi_clk port moves by 13 to
24 ps at both corners, all in the direction of a later clock. core_clk ports
move by 5 ps at most. Thirty ps covers that effect with the stated driver and lies
well below what a wrong view gives. A missing derate moves the outputs by
100 ps, and an arc scaled by 2 moves its port by about 2 ns.

Each row gives the worst slack of the group on each side and the largest
difference of one port in it, model less block. ``scan_in[7]`` and
``scan_out[7]`` are on axi_clk, the rest of those groups on core_clk.

.. list-table:: Slow corner (1.08 V, 125 C), slack in ns, differences in ps
   :header-rows: 1

   * - Ports
     - Setup, block
     - Setup, model
     - Difference
     - Hold, block
     - Hold, model
     - Difference
   * - ddc_tdata
     - 3.780
     - 3.783
     - +3.4
     - 0.458
     - 0.454
     - -3.8
   * - ddc_tvalid
     - 3.660
     - 3.663
     - +3.2
     - 0.599
     - 0.595
     - -3.8
   * - fb_in_data
     - 2.853
     - 2.854
     - +2.8
     - 0.511
     - 0.508
     - -3.2
   * - fb_in_side
     - 2.886
     - 2.888
     - +3.0
     - 0.546
     - 0.543
     - -3.3
   * - fb_out_data
     - 3.201
     - 3.197
     - -4.9
     - 0.508
     - 0.511
     - +3.4
   * - fb_out_side
     - 3.400
     - 3.395
     - -4.7
     - 0.528
     - 0.531
     - +3.2
   * - chan_tdata
     - 3.884
     - 3.880
     - -5.1
     - 0.469
     - 0.472
     - +3.2
   * - chan_tuser
     - 3.869
     - 3.865
     - -4.9
     - 0.484
     - 0.487
     - +3.1
   * - chan_tvalid
     - 3.930
     - 3.925
     - -4.7
     - 0.499
     - 0.501
     - +2.9
   * - s_axil inputs
     - 6.890
     - 6.908
     - +18.0
     - 0.314
     - 0.294
     - -23.6
   * - s_axil outputs
     - 7.100
     - 7.080
     - -21.5
     - 0.517
     - 0.535
     - +18.3
   * - scan_in
     - 5.063
     - 5.066
     - +17.2
     - 0.407
     - 0.387
     - -20.0
   * - scan_out
     - 4.842
     - 4.838
     - -21.0
     - 0.524
     - 0.527
     - +17.6

.. list-table:: Fast corner (1.32 V, -40 C, SRAMs at -55 C), slack in ns, differences in ps
   :header-rows: 1

   * - Ports
     - Setup, block
     - Setup, model
     - Difference
     - Hold, block
     - Hold, model
     - Difference
   * - ddc_tdata
     - 4.474
     - 4.476
     - +2.3
     - 0.121
     - 0.118
     - -2.8
   * - ddc_tvalid
     - 4.412
     - 4.414
     - +2.2
     - 0.187
     - 0.184
     - -2.8
   * - fb_in_data
     - 3.606
     - 3.608
     - +1.9
     - 0.165
     - 0.162
     - -2.5
   * - fb_in_side
     - 3.613
     - 3.614
     - +1.9
     - 0.186
     - 0.183
     - -2.5
   * - fb_out_data
     - 3.768
     - 3.765
     - -3.2
     - 0.162
     - 0.164
     - +2.3
   * - fb_out_side
     - 3.853
     - 3.849
     - -3.2
     - 0.170
     - 0.172
     - +2.2
   * - chan_tdata
     - 4.264
     - 4.261
     - -3.2
     - 0.160
     - 0.162
     - +2.2
   * - chan_tuser
     - 4.259
     - 4.256
     - -3.1
     - 0.166
     - 0.168
     - +2.2
   * - chan_tvalid
     - 4.284
     - 4.281
     - -3.1
     - 0.172
     - 0.174
     - +2.1
   * - s_axil inputs
     - 7.810
     - 7.826
     - +16.5
     - 0.088
     - 0.069
     - -19.0
   * - s_axil outputs
     - 7.890
     - 7.872
     - -19.2
     - 0.179
     - 0.196
     - +16.3
   * - scan_in
     - 5.867
     - 5.869
     - +16.2
     - 0.117
     - 0.107
     - -18.7
   * - scan_out
     - 5.773
     - 5.770
     - -19.0
     - 0.181
     - 0.183
     - +16.2

scan_en and test_mode are held by case analysis and have no path on either
side. No port path passes through an SRAM, so none of these figures rests on
an SRAM model.

The two resets are listed but not judged. The block bounds them by
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` to the
synchronizers' inner pins, which the view cannot carry. It gives them plain
setup and hold values against both clocks instead, and under the SDC's zero
input delay they fail.

.. list-table:: Reset ports, slack in ns (block: the bound to the synchronizers)
   :header-rows: 1

   * - Port
     - Corner
     - Setup, block
     - Setup, model
     - Hold, block
     - Hold, model
   * - core_rst_n
     - slow
     - 7.473
     - -0.596
     - none
     - -0.767
   * - core_rst_n
     - fast
     - 8.182
     - -0.369
     - none
     - -0.473
   * - axi_rst_n
     - slow
     - 8.051
     - 17.356
     - none
     - -0.480
   * - axi_rst_n
     - fast
     - 8.436
     - 17.254
     - none
     - -0.266

Netlist, parasitics and constraints
-----------------------------------

The netlist links with no unresolved cell, and each of the four SRAMs is found
once under the name that the floorplan places. Its 473 ports equal the abstract's pins in name and
direction, and those of both Liberty views. Every port reaches a cell except
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, whose bits are ignored, and
every cell input is on a net. Both SDC files read without an error or a
warning, and their worst slacks equal the routed block's final report to
within a picosecond.

.. code-block:: text

   netlist: FAIL 289 cell outputs drive nothing, such as rebuffer100/Y rebuffer1000/X rebuffer1006/X, listed in build/agrigento_chan/views_check/driving_nothing_func.txt
   netlist: 36846 cells, 473 ports, 353 drivers without parasitics, 0 of them with a load; func mode at the slow corner: setup 1.181 ns, hold 0.238 ns
   netlist: 36846 cells, 473 ports, 353 drivers without parasitics, 0 of them with a load; shift mode at the slow corner: setup 1.986 ns, hold 0.238 ns

Of the 353 drivers without parasitics, 64 are the read outputs of port A of the
two delay banks, which only writes, and are allowed by name. The other 289 are
buffers and inverters (197 ``sg13g2_buf_1``, 91 ``sg13g2_inv_1``, one
``sg13g2_inv_2``, 1,932 um2) that drive nothing. They are the repair buffers
that placement put on nets that stitching later takes apart, the RTL's constant
``scan_out`` and the tied scan pins. For example, ``rebuffer100`` fed the eight
``scan_out`` output buffers at placement and nothing after stitching, and
``rebuffer1000`` fed scan enable pins that stitching moved to the scan enable
tree. The placed DEF has no such buffer and the stitched one has all 289. The
fix belongs to the scan stitching step, which should remove every cell left
with no load. It is not made here, so the netlist check fails and stays a
miss. The worst slacks above include paths into and out of the SRAMs, which
rest on the kit's SRAM Liberty and LEF abstract, and are estimates there.

Check on bad inputs
-------------------

The check was run once on views with two faults: the abstract with pin
``ddc_tdata[0]`` moved to the east edge, and the slow Liberty view with every
table of ``chan_tdata[0]`` scaled by 2. It failed on both, and on nothing
else new:

.. code-block:: text

   lef: FAIL pin ddc_tdata[0] on Metal3 at 1655.22 276.68 1655.94 276.88 um, stated: west edge, Metal3
   timing: FAIL chan_tdata[0] setup: block 3.939, model 1.764 ns
   timing: FAIL chan_tdata[0] hold: block 0.491, model 2.410 ns
   timing: 2 mismatches at the slow corner

It is repeated with the views built and these commands, from the
repository's root:

.. code-block:: sh

   bad=build/agrigento_chan/views_bad
   rm -rf $bad && mkdir -p $bad
   ln -s $PWD/build/agrigento_chan/views/agrigento_chan* $bad/
   rm $bad/agrigento_chan.lef $bad/agrigento_chan_slow.lib
   awk '/PIN ddc_tdata\[0\]$/ {pin = 1} pin && $1 == "RECT" {$2 = 1655.22; $4 = 1655.94; pin = 0} {print}' \
     build/agrigento_chan/views/agrigento_chan.lef > $bad/agrigento_chan.lef
   perl -pe 'if (/pin\("chan_tdata\[0\]"\)/ .. /^    }$/) { s/(-?\d+\.\d+)/$1 * 2/ge if /^ (values|")/ }' \
     build/agrigento_chan/views/agrigento_chan_slow.lib > $bad/agrigento_chan_slow.lib
   make views-check VIEW_DIR=$bad READBACK=build/agrigento_chan/views_check_bad

A netlist with one cell's master renamed failed the link check, and a shift
SDC naming a port that does not exist failed on the reader's warnings.

Left as they are
----------------

* The 289 cells that drive nothing, above.
* The timing views time both resets as synchronous inputs. Integration must
  treat core_rst_n and axi_rst_n as asynchronous at the top, as the
  integration notes describe them, or it will see the failures listed above.
  :doc:`013_views_resets` resolves this item.
* The axi_clk ports of the timing views are 13 to 24 ps off the block, from
  the lumped load of the axi_clk pin. The error is optimistic for input setup
  and output hold, where those ports have at least 6.9 ns and 0.18 ns of
  slack.
* The hand-off SDC names other reference pins than sign-off does, because
  ``flow/views.tcl`` reads the constraints before the SPEF. Its core_clk pin
  arrives 27 ps later (23 ps early) than sign-off's at the slow corner, and its
  axi_clk pin 13 ps later, so port budgets timed with that file are moved by
  as much. Reading the SPEF first would remove the difference.
* The integration notes say that the timing views carry the mean clock
  arrival. They carry the minimum and maximum insertion only, so the figures
  above are needed to apply the budgets to the model.
* ``make views`` reruns the session that writes the abstract, netlist, SPEF
  and SDC every time, since the copied SPEF keeps the older date of its
  source.

Not read
--------

The GDS was not read back. It is a copy of the final GDS, which sign-off's
DRC and LVS read. There is no shift-mode or typical-corner timing view, so
none was read. The SPEF is one extraction with the platform's rules, used at
both corners by the views and the flat reference alike, while sign-off
extracts maximum and minimum RC itself, so the block figures here differ
slightly from sign-off's.

core_clk ports off the block at 836105a
---------------------------------------

At commit 836105a every core_clk port of both timing views stood 50 to 75 ps
off the routed block when each budget was moved by the block's own reference
arrival, in the direction of a later clock: outputs worse and inputs better
for setup. The axi_clk ports still matched. Every build below ran
``make views-check SYNTH_THREADS=4 PNR_THREADS=4 LAYOUT_THREADS=4
EQUIV_THREADS=4``, and ``make skew`` ran on 836105a and a5d4b6c.

The clock tree script moves each SRAM clock pin up the tree, behind a buffer
of its own, to the net that arrives nearest 0.6 ns before the mean. Since the
stitching with one lockup latch (5483c1a, built at bfd3cf5), the tree's
mean arrival at that step fell from 1.45 to 1.14 ns, and the nearest net for
the two phase tables on the east edge became the core_clk port net itself. Their buffers then hung
about 1.4 mm of wire on the block's clock pin. The timing views take the pin
as one capacitance of 0.238 pF, against 0.030 pF at 6676a30, and the stated
driver (sg13g2_buf_4) charges all of it in 0.290 ns with a 0.388 ns slew,
where the flat block, whose wire shields most of it, reads 0.238 ns at the
pin. The views' clock tree figures came from the same net: the slow view's
min_clock_tree_path (0.271 ns) is the A_CLK of ``u_fraction.u_table_0`` on
that net, and its max_clock_tree_path (1.255 ns) is the latest register
(``u_delay.word_odd[9]``), both without the derate and from an ideal edge at
the pin, since the views are written without the driving cell. The
lockup latch, which is on axi_clk, and the clock gates set neither figure.
Building the clock tree at single commits placed the change: 87168bb, the
packed FFT alone (d934112) and bfd3cf5 still had a clean port net, the merge
of the packed FFT (5642574) put one table's buffer on it, and 836105a both.

``make views-check`` nevertheless passed at 836105a. Since a24fa0f the
read-back moves each budget by the block arrival of the reference pin that the
hand-off constraints name, and that pin had been chosen from estimates at the
slow corner alone, because ``flow/views.tcl`` read the constraints before the
parasitics. It arrived 65 ps (slow) and 53 ps (fast) after the pin that
sign-off's timing finds, which offset the views' own error by chance.

Two changes fix it. The clock tree script no longer tries the port net for an
SRAM's early buffer, so the earliest tap is the root buffer's output (ed5ac2c).
The session that writes the hand-off constraints reads the parasitics first
and loads both corners, so that the reference pin lies near the mean arrival
at either corner, and the slow library's name, which the writer then puts on
each driving cell, is dropped (a5d4b6c). Each change alone fails the
read-back, with 716 mismatches at each corner, which shows both errors.

.. list-table:: Largest difference of one port, model less block, in ps (setup / hold)
   :header-rows: 1

   * - Build
     - core_clk inputs, slow
     - core_clk outputs, slow
     - core_clk inputs, fast
     - core_clk outputs, fast
     - axi_clk ports, both
     - Result
   * - 836105a
     - +1.9 / -9.1
     - -10.4 / +3.0
     - +7.3 / -19.5
     - -14.3 / +13.3
     - 11
     - pass
   * - 836105a with a5d4b6c's views script
     - +68.6 / -71.3
     - -77.1 / +65.2
     - +59.3 / -66.6
     - -66.3 / +60.4
     - 11
     - FAIL
   * - ed5ac2c
     - -67.3 / +60.0
     - +65.6 / -61.3
     - -53.6 / +48.9
     - +52.5 / -49.5
     - 9
     - FAIL
   * - a5d4b6c
     - +1.6 / -4.0
     - -3.2 / +3.6
     - -0.9 / +1.3
     - -1.5 / -1.9
     - 11
     - pass

.. code-block:: text

   timing: chan_tdata         setup block   3.690 model   3.688 largest difference   -2.6 ps hold block   0.580 model   0.583 largest difference   +3.1 ps
   timing: ddc_tdata          setup block   3.789 model   3.790 largest difference   +1.2 ps hold block   0.481 model   0.477 largest difference   -3.7 ps
   timing: PASS at the slow corner, every port but core_rst_n axi_rst_n within 30.0 ps of the block
   timing: chan_tdata         setup block   4.165 model   4.164 largest difference   -1.4 ps hold block   0.227 model   0.226 largest difference   -1.1 ps
   timing: ddc_tdata          setup block   4.475 model   4.475 largest difference   +0.1 ps hold block   0.127 model   0.127 largest difference   +0.5 ps
   timing: PASS at the fast corner, every port but core_rst_n axi_rst_n within 30.0 ps of the block

.. list-table:: The block and its views before and after (slow corner unless named)
   :header-rows: 1

   * - Figure
     - 836105a
     - a5d4b6c
   * - core_clk pin capacitance in the slow view (pF)
     - 0.2376
     - 0.0194
   * - min and max clock tree path in the slow view (ns)
     - 0.271, 1.255
     - 0.491, 1.378
   * - core_clk insertion, mean and max (``make skew``, ns)
     - 1.524, 1.700
     - 1.343, 1.505
   * - core_clk skew, and port registers' spread (ns)
     - 0.131, 0.073
     - 0.131, 0.076
   * - phase tables' clock ahead of the mean (ns)
     - 0.920, 0.907
     - 0.797, 0.792
   * - hand-off reference pin late at slow and fast, less sign-off's (ps)
     - +65, +53
     - +0.5, +0.6
   * - setup WNS, func and shift (final report, ns)
     - 1.166, 2.160
     - 1.180, 2.281
   * - hold WNS, slow and fast (final report, ns)
     - 0.227, 0.102
     - 0.231, 0.098

At a5d4b6c the hand-off constraints name ``u_pfb.history[0][6]$_DFFE_PP0P_/CLK``
for core_clk, which arrives at 1.425 ns late and 1.257 ns early at slow and at
0.705 and 0.618 ns at fast, and ``u_bridge.req_addr[3]$_DFF_P_/CLK`` for
axi_clk, at 0.682 and 0.596 ns, and 0.295 and 0.255 ns. The item above on the
hand-off constraints' reference pins is resolved by this. The slacks above
are the flow's own final report. On the a5d4b6c layout, ``signoff run
signoff/agrigento_chan.toml --only timing`` passed all eight of its checks,
clocks and electrical among them, with a setup slack of 1.462 ns and a hold
slack of 0.105 ns. No other sign-off check was run, and none on 836105a.
