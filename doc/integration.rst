Integration notes
=================

``agrigento_chan`` is delivered as a hard macro for the chip's top level. The
chip holds two of these channelizers, one per polarization; this one is the
instance that the formatter's frame bus crosses. Everything below refers to
the block's own coordinates, with the origin at the die's lower-left corner.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/agrigento_chan/views/``. They are built, not committed. Each view also
has a target of its own, and the two timing views are written in separate
sessions with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Corner
     - Mode
     - Notes
   * - layout
     - ``agrigento_chan.gds``
     - ``make view-gds``, a copy of the GDS that ``make gds`` merges with KLayout (``flow/gds.py``)
     -
     -
     - the kit's cell and SRAM layouts merged in
   * - abstract
     - ``agrigento_chan.lef``
     - ``make view-lef``, ``write_abstract_lef -bloat_occupied_layers``
     -
     -
     - pins, obstructions on Metal1 to TopMetal1, supply pins on TopMetal1
   * - timing, slow
     - ``agrigento_chan_slow.lib``
     - ``make view-lib``, ``write_timing_model``
     - slow: 1.08 V, 125 C
     - func
     - from the functional constraints without ``set_driving_cell``, the reset pins with ideal clocks (below)
   * - timing, fast
     - ``agrigento_chan_fast.lib``
     - ``make view-lib``, ``write_timing_model``
     - fast: 1.32 V, -40 C (SRAMs -55 C)
     - func
     - as the slow view
   * - netlist
     - ``agrigento_chan.v``
     - ``make view-netlist``, ``write_verilog``
     -
     - both
     - with scan, without fill cells
   * - parasitics
     - ``agrigento_chan.spef``
     - ``make view-spef``, a copy of the final extraction (``extract_parasitics``)
     - one set of the platform's RC rules, for both corners
     -
     - from the routed database
   * - constraints
     - ``agrigento_chan_func.sdc``, ``agrigento_chan_shift.sdc``
     - ``make view-sdc``, ``write_sdc``
     - written with slow and fast loaded
     - func, shift
     - one for each mode, for the flat netlist

``make views-check`` reads the views back as the chip does and fails on a
mismatch: the abstract against the pin table below and the frozen outline,
each timing view against the routed block at its corner, and the netlist with
the parasitics and each mode's constraints. The first run is recorded in
``runs/009_views_readback.rst`` and the resets' in
``runs/013_views_resets.rst``. Three points follow for the chip's timing. The
clock-to-output arcs of the timing views are nominal, while their setup and
hold values already hold the block's 5% derate, so the chip's derate applies
to the cell as to any other. core_rst_n and axi_rst_n are timed under the
chip's bound given with the resets below. The port budgets count from
the clock arrival at one register of the block, which the timing views do not
carry, and the record gives it for each clock and corner. The constraints name
one such register for each clock, chosen to arrive near the mean at both
corners.

Supply
------

The block's supply pins are its TopMetal1 straps, 2.2 um wide, vertical, in a
VDD and VSS pair every 100 um across the whole core height. The block draws
nothing on TopMetal2. The chip's TopMetal2 straps are expected to run
horizontally across the block in a VDD and VSS pair every 200 um, VDD at
y = 50 + 200 k um and VSS at y = 150 + 200 k um, and to feed the TopMetal1
straps through vias where they cross. Sign-off takes exactly those crossings
as the feed points of its static IR-drop check, listed in
``signoff/agrigento_chan_supply.toml`` (``agrigento_chan_1p_supply.toml`` for
release 1.6's outline) by ``flow/power_sources.py``. The 3% limit is
the block's own, and the chip's grid above TopMetal2 adds its drop on top.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ddc_*
     - west, at the mouth of the delay channel between the two 2P banks
     - Metal3
   * - s_axil_*, core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en, scan_in, scan_out
     - west, north of the SRAM stack
     - Metal3
   * - chan_*
     - east, within 120 um of mid-height
     - Metal3
   * - fb_in_data, fb_in_side
     - north, 1.92 um apart, in the band between the 2P banks and the 1P tables
     - Metal4
   * - fb_out_data, fb_out_side
     - south, each bit at exactly the x of its fb_in bit
     - Metal4

Frame bus
---------

The frame bus passes through exactly two core_clk register stages, so
fb_out_data and fb_out_side show at the second rising core_clk edge the values
that fb_in_data and fb_in_side held at the first; the formatter and the MAC
budget exactly these two cycles. Stage 1 lies within 60 um of the north edge
and stage 2 within 60 um of the south edge, and each fb_out pin stands at
exactly the x of its fb_in pin, 1.92 um apart from its neighbours. The chip's
wires to and from the formatter and the MAC can therefore run straight north
and south across the block's outline, and each side has its 4.3 ns port
budget. The stages have no reset and are not cleared by core_rst_n.

The chip's other channelizer is the same macro, and the frame bus does not
cross it. There, fb_in_data and fb_in_side must be tied low at the top level
(a tie cell beside each pin, or a strap of the chip's own), so that no input
floats, and fb_out_data and fb_out_side are left open. Both stages then hold
zero and switch no data; they still take their clock.

Clocks and resets
-----------------

core_clk and axi_clk enter on the west edge and are asynchronous to each
other. Each has its own tree inside the block. The register port works with
axi_clk at any period from core_clk's up, but its budgets and the timing views
hold only at 17.391 ns. The port budgets count from the mean clock arrival at
the block's registers. The timing views carry the trees' shortest and longest
insertion, not the mean, so the chip balances its own tree to the figures
below (run 11, ``make skew``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers: earliest, mean, latest (ns)
     - SRAM clock pins (ns)
   * - core_clk
     - slow (1.08 V, 125 C)
     - 1.206, 1.343, 1.505
     - 0.611 to 0.797
   * - core_clk
     - fast (1.32 V, -40 C)
     - 0.577, 0.661, 0.769
     - 0.258 to 0.339
   * - axi_clk
     - slow
     - 0.562, 0.639, 0.697
     -
   * - axi_clk
     - fast
     - 0.239, 0.275, 0.301
     -

core_rst_n and axi_rst_n are asynchronous and active low, and each is
synchronized inside the block, so the chip needs no reset synchronizer of its
own for them. From release 1.9 the core side takes core_rst_n on core_clk
edges alone, so core_clk must run while core_rst_n is low: the core enters
reset on the second rising edge that samples it low (see the specification,
Resets). Their minimum lengths are five axi_clk periods (87 ns at
17.391 ns) for core_rst_n, three (52 ns) for axi_rst_n, and five for both
together. They may be released in either order. A transfer accepted while the core is in reset
completes with SLVERR, and after axi_rst_n the bridge accepts a new transfer
once the core's acknowledge is low. Both polarizations count samples from the
release of their own core reset, so the two channelizers' core_rst_n should be
one signal.

Inside the block each reset is bounded from its pin to its synchronizers by
one core period (8.695 ns) with the clock latency ignored, and has no hold
check. This covers core_rst_n into the bridge's axi_clk synchronizer as well.
The timing views carry that part of the bound as the reset pin's setup value
against core_clk or axi_clk, taken with ideal clocks so that it holds no clock
insertion, and give the resets no hold value. The chip applies the same bound
from the reset's source to the pin of each instance (here ``u_chan``):

.. code-block:: tcl

   set_max_delay 8.695 -ignore_clock_latency -to [get_pins {u_chan/core_rst_n u_chan/axi_rst_n}]
   set_false_path -hold -to [get_pins {u_chan/core_rst_n u_chan/axi_rst_n}]

The chip's wiring and the block's own delay then count together against the
one core period to which the block's sign-off holds its own part, and no line
depends on the corner. Plain setup and hold arcs against the clock pins would
credit the clock insertion and time core_rst_n into the axi_clk synchronizer
between two clocks with no common period, so the chip would read violations
that the block does not have.

The table gives the slack that the bound leaves when the views' reset pin is
driven directly by the constraints' driving cell (sg13g2_buf_4), which is what
remains for the chip's wiring (``make views-check`` on release 1.0's layout).

.. list-table::
   :header-rows: 1

   * - Reset
     - Slow corner (ns)
     - Fast corner (ns)
   * - core_rst_n
     - 7.760
     - 8.313
   * - axi_rst_n
     - 8.161
     - 8.480

Test
----

test_mode is a static strap: 0 in functional operation, 1 for scan. It
bypasses both reset synchronizers, so the tester drives core_rst_n and
axi_rst_n directly. In shift mode both clocks are driven by the tester at
40 ns (25 MHz), in phase, and scan_en is the shift enable and the test enable
of every clock gate. The eight chains run from scan_in[n] to scan_out[n], all
on the west edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers each
     - Clock
   * - 0 to 6
     - 539
     - core_clk
   * - 7
     - 538: 92 on axi_clk, then 446 on core_clk
     - axi_clk, then core_clk

Chain 7 starts on its 92 axi_clk registers and passes to core_clk through the
block's one lockup latch, which is transparent while axi_clk is low and holds
the last axi_clk bit through the high phase. scan_in[7] is timed against axi_clk and scan_out[7] against
core_clk. A pattern is loaded in 539 shift cycles. Every chain ends on a
register that reset defines, so scan_out is known after a functional reset;
in functional mode it carries no information.

Release 1.1
-----------

Release 1.1 adds the full-scale count (CLIP_COUNT at 0x001C, see
:doc:`interface`) as a functional ECO on release 1.0's routed database. For
the chip it changes the following.

* Ports, pin shapes, pin order, outline, the supply straps and the placement
  of every cell of release 1.0 are unchanged, and so are the clock tree's
  cells and places. Sign-off's frozen-layout check holds the ECO to this.
* The abstract differs from release 1.0's only in its obstructions
  (``make eco-lef``). A chip floorplan and power grid built for 1.0 fit 1.1.
* The views are built by ``make eco-views`` into
  ``build/agrigento_chan_eco/views/`` and read back as release 1.0's are. The
  chip must take all of them from one release, since the netlist, parasitics
  and timing views of 1.1 describe the new cells.
* Two scan chains are longer. Chain 2 takes the two flag registers and has
  541 registers, and chain 5 takes the 16 count registers and has 555. A
  pattern is then loaded in 555 shift cycles. The tester's chain lengths must
  follow the release.
* ID's version field reads 0x02, and 0x001C answers OKAY in every state.

The block carries no metal fill, and sign-off's DRC did not check density.
The chip's fill and its density check must therefore cover the block's area
as well as its own. Releases 1.0 to 1.2 have no spare cells, so a later
change to their logic needs new cells and new placement, as this one did, and
cannot be made in metal alone. Release 1.3 adds spares.

Release 1.2
-----------

Release 1.2 is the 140 MHz grade of release 1.1: the same logic and register
map, synthesized and laid out again for core_clk at 7.143 ns. It drops into
release 1.1's place in the chip floorplan. For the chip it changes the
following.

* core_clk runs at up to 140 MHz (7.143 ns), 280 MS/s at the stream port.
  axi_clk, the shift clock, the port delays and the uncertainties are those of
  release 1.0. The bound on the two resets in the chip's constraints becomes
  one core period, so the two lines above read ``set_max_delay 7.143`` for
  this release.
* Ports, pin shapes, pin order and outline are release 1.1's, which sign-off's
  frozen check confirms, and the supply straps and their feed points are
  unchanged. The placement inside is new. The abstract differs from release
  1.1's only in its obstructions (``make grade-lef``).
* The block draws 47.0 mW at the workload (typical corner) against 39.0 mW
  for release 1.1, from the same TopMetal2 crossings. Its worst static drop
  is 0.30% on VDD (run 18), so the chip's grid needs no change for it.
* The views are built by ``make grade-views`` into
  ``build/agrigento_chan_140/views/`` and read back as release 1.0's are. The
  chip must take all of them from one release.
* The scan chains are stitched anew: chain 0 has 542 registers and the others
  541, chain 7 with its lockup latch, so a pattern is loaded in 542 shift
  cycles. The tester's chain lengths must follow the release.
* ID's version field reads 0x02, as in release 1.1, since the register map
  is the same. Software that needs to know the grade reads it from the chip's
  own identification.

As in release 1.1, the block carries no metal fill, density was not checked
and there are no spare cells.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare-cell clusters and an ID version field
set by metal, synthesized and laid out again at 7.143 ns. It drops into
release 1.2's place in the chip floorplan, and later metal-only changes are
made on it. For the chip it changes the following.

* Ports, pin shapes, pin order and outline are release 1.2's, which sign-off's
  frozen check confirms, and the supply straps and their feed points are
  unchanged. The abstract differs from release 1.2's only in its
  obstructions and in the pins' antenna figures (``make spare-lef``).
* The block draws 47.3 mW at the workload (typical corner), and its worst
  static drop is 0.25% on VDD (run 21).
* The views are built by ``make spare-views`` into
  ``build/agrigento_chan_spare/views/``, with ``spare_cells.tsv``, which lists
  every spare and revision cell with its master, place and orientation. The
  chip must take all of them from one release.
* The scan chains hold the same 4,329 registers: chain 0 has 542 and the
  others 541, chain 7 with its lockup latch. The spare flip-flops are on no
  chain.
* ID's version field reads 0x03.

As before, the block carries no metal fill and density was not checked.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later release changes release 1.3's function in metal alone and keeps
every base layer: diffusion, poly, implants, contacts and every cell in its
place. Its cells are the 38 spare clusters. Each cluster holds two scan
flip-flops, one clock gate and 13 gates (3 NAND2, 3 NOR2, 2 inverters, a
MUX2, an XOR2, an AOI21, an OAI21 and a buffer of drive 4), every input tied
by the cluster's own tie cells and every output open. ``spare_cells.tsv``
gives their places, and the grid puts one within 191 um (Manhattan) of every
standard cell.

A change uses a spare by cutting the tie connection of each input that it
needs and wiring the input to its new net, and by wiring the output to its
loads. A spare flip-flop takes its clock from a nearby leaf of the clock
tree, or from the cluster's clock gate, whose own clock comes from such a
leaf. Its reset pin goes to an asynchronous reset net of the registers
around it. Its scan pins join a chain in the same metal, between two
neighbouring registers, so the chain grows by one, and its scan enable takes
a nearby scan_en net. Every change must keep clock gating where synthesis
gated the logic, so registers with an enable take the cluster's clock gate,
and a register beside one that synthesis built with a hold takes the
cluster's MUX2 as its hold (release 1.4's mute beside run_q).

The version field is changed in the same metal. Each of bits 15:8 is a net
joined to the tie-high or the tie-low cell of its pair in
``u_regs.u_revision``, which sit side by side at (450.72, 846.72) um. Moving
the connection to the other cell of the pair, one via or a short wire, flips
the bit, so each metal change reads a version of its own.

The largest change that the spares near each unit can take is set by the
clusters within 200 um of the unit's registers (``make spare-check``, run 21).
Each cluster gives 2 flip-flops, 1 clock gate and 13 gates, but a change of
several gates uses the clusters nearest to the logic it changes, and wires
between clusters cost timing.

.. list-table:: Spares within 200 um of each unit's registers (run 21)
   :header-rows: 1

   * - Unit
     - Clusters
     - Flip-flops, clock gates, gates
   * - u_bridge
     - 5
     - 10, 5, 65
   * - u_regs
     - 14
     - 28, 14, 182
   * - u_input
     - 3
     - 6, 3, 39
   * - u_model
     - 16
     - 32, 16, 208
   * - u_delay
     - 15
     - 30, 15, 195
   * - u_rotator
     - 11
     - 22, 11, 143
   * - u_pfb
     - 17
     - 34, 17, 221
   * - u_fft
     - 15
     - 30, 15, 195
   * - u_fraction
     - 16
     - 32, 16, 208
   * - u_output
     - 4
     - 8, 4, 52
   * - u_frame_bus
     - 6
     - 12, 6, 78
   * - reset synchronizers
     - 2
     - 4, 2, 26

Release 1.1's count, 18 registers among 181 added cells, needs about 163
gates as well, so a change of its size fits in metal only near a unit with
13 clusters or more in reach (u_regs, u_model, u_delay, u_pfb, u_fft and
u_fraction). Near the rotator, where that count sits, 11 clusters give 143
gates, and near the input or the bridge a change is limited to 6 or 10
flip-flops. The spares' cells and the ties' nets are dont_touch in the
database, so a change must clear that attribute on each cell that it uses.

Release 1.4
-----------

Release 1.4 is release 1.3 with CONTROL.mute (:doc:`interface`) made in metal
alone. It drops into release 1.3's place in the chip, and for the chip it
changes the following.

* Only signal wires and vias change. Of the GDS's mask layers, Via1, Metal2,
  Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ from release 1.3's, and
  every other layer, Metal1 and the base layers included, is unchanged
  (``make metal-xor``, whose ``mask_layers.tsv`` is handed over with the
  views). A chip already made with release 1.3 takes release 1.4 by new
  masks of those eight layers.
* Ports, pin shapes, pin order and outline are release 1.3's, which
  sign-off's frozen check confirms, and no cell is added, moved or resized.
  The abstract differs from release 1.3's only in its obstructions and in the
  pins' antenna figures (``make metal-lef``).
* ID's version field reads 0x04.
* The views are built by ``make metal-views`` into
  ``build/agrigento_chan_metal/views/``. ``spare_cells.tsv`` there gives each
  spare cell's function, tied for the ones left.
* The scan chains hold 4,331 registers. The two spare flip-flops that the
  change uses are on chains 4 and 5, which hold 542 registers each. The
  other chains are as in release 1.3.
* With mute at 0 the channel stream is release 1.3's beat for beat.

Later metal changes start from release 1.4's final layout. Its spares are
release 1.3's less the 17 cells that release 1.4 took: clusters 16 and 36
lost one flip-flop each, cluster 36 its clock gate, cluster 15 five gates,
cluster 36 three and cluster 16 two, and clusters 22, 28, 33 and 37 their
buffers. Only the buffer of drive 4 is gone from those four, so a change
that needs a strong driver near the output stage takes it from cluster 32,
35 or further.

.. list-table:: Spares left within 200 um of each unit's registers after release 1.4
   :header-rows: 1

   * - Unit
     - Clusters (of them partly used)
     - Flip-flops, clock gates, gates
   * - u_bridge
     - 5
     - 10, 5, 65
   * - u_regs
     - 14 (15, 16, 22)
     - 27, 14, 174
   * - u_input
     - 3
     - 6, 3, 39
   * - u_model
     - 16 (15, 16, 22, 28)
     - 31, 16, 199
   * - u_delay
     - 15 (15, 16, 22)
     - 29, 15, 187
   * - u_rotator
     - 11 (15, 22)
     - 22, 11, 137
   * - u_pfb
     - 17 (15, 16, 22, 28)
     - 33, 17, 212
   * - u_fft
     - 15 (28, 36)
     - 29, 14, 191
   * - u_fraction
     - 16 (22, 28, 33, 36, 37)
     - 31, 15, 201
   * - u_output
     - 4 (36, 37)
     - 7, 3, 48
   * - u_frame_bus
     - 6
     - 12, 6, 78
   * - reset synchronizers
     - 2
     - 4, 2, 26

Release 1.5
-----------

Release 1.5 is release 1.4's function in a new layout with less power. It
drops into release 1.4's place in the chip, and for the chip it changes the
following.

* Every layer is new. Ports, pin shapes, pin order and outline are release
  1.4's, which sign-off's frozen check confirms, and the abstract differs from
  release 1.4's only in its obstructions and the pins' antenna figures
  (``make power-lef``).
* The block draws 41.68 mW on the workload at the typical corner, against
  47.24 mW for release 1.4, with a static drop of 0.28% on the worst rail.
* ID's version field reads 0x05. Registers, ports and their timing in core_clk
  edges are release 1.4's. chan_tdata and chan_tuser differ from release
  1.4's only on cycles with chan_tvalid low.
* The gated registers come later on the clock than the free ones, so the
  clock spread inside the block is 0.82 ns at the slow corner. The port
  registers stay within 0.48 ns, and the timing views give every port within
  22 ps of the flat block at both corners (``make views-check``).
* The 38 spare clusters are tied again, and the version is set by the eight
  revision pairs, so later metal changes start from release 1.5's layout as
  from release 1.3's.
* The views are built by ``make power-views`` into
  ``build/agrigento_chan_power/views/``.

Release 1.6
-----------

Release 1.6 is release 1.5's function on single-port delay banks, for a
smaller slot. For the chip it changes the following.

* The outline is 1,545.06 x 1,030.04 um (1,591,474 um2), against
  1,655.94 x 1,103.96 um for releases 1.0 to 1.5, 12.9% smaller, with the
  same 3:2 ratio and the same 10 um inset of the core.
* Ports and their names are release 1.5's, and every pin keeps its edge and
  its order along the edge, which sign-off's frozen check and ``make
  single-port-lef`` confirm. The places along each edge change with the edge
  lengths: the register port, clocks, resets and scan pins on the west edge
  from y = 568 to 1,010 um, ddc_* on the west edge from y = 215 to 351 um,
  chan_* on the east edge from y = 455 to 575 um, and the frame bus at
  matched x on the north and south edges from 635.52 to 910.08 um, 1.92 um
  apart.
* The block's TopMetal1 straps are 15 VDD and VSS pairs, every 100 um as
  before. The chip's TopMetal2 straps at y = 50 + 200 k and 150 + 200 k um
  cross them at 150 points, listed in
  ``signoff/agrigento_chan_1p_supply.toml``, and the static drop is 0.21% on
  the worst rail.
* The block draws 41.77 mW on the workload at the typical corner, against
  41.68 mW for release 1.5.
* ID's version field reads 0x06. Registers, ports, stream beats and their
  timing in core_clk edges are release 1.5's.
* Shift-mode port skew is 0.406 ns at sign-off against the 0.5 ns bound, and
  functional port skew 0.259 ns in the own report at the slow corner. The
  timing views give every port within 12.3 ps of the flat block at both
  corners (``make views-check``). Their hand-off constraints count the
  budgets from ``u_fft.x_drain_n`` on core_clk and ``u_bridge.rdata_q[17]``
  on axi_clk, chosen near the mean at both corners. At the slow corner the
  axi_clk pin's late arrival is 45.5 ps earlier than that of the register
  nearest the slow corner's own mean, so a budget counted from that register
  instead moves every axi_clk port by that much.
* The 34 spare clusters of the new grid are tied and reach every standard
  cell within 193.5 um, and the version is set by the eight revision pairs,
  so later metal changes start from release 1.6's layout as from release
  1.3's.
* The scan chains hold 4,407 registers, seven of 551 and one of 550.
* The views are built by ``make single-port-views`` into
  ``build/agrigento_chan_1p/views/``.

Release 1.7
-----------

Release 1.7 is release 1.6 with a memory built-in self-test of the four SRAM
macros, in release 1.6's slot. Outline, ports, pin shapes, supply feeds and
macro places are release 1.6's, which sign-off's frozen check and ``make
mbist-lef`` confirm against release 1.6's layout and abstract. ID's version
field reads 0x07.

Production test
~~~~~~~~~~~~~~~

The self-test covers the macros' cells, decoders, sense amplifiers and write
drivers through the functional pins, at speed in core_clk. The chip's test
program runs it after scan, from the AXI4-Lite port:

#. Release both resets and leave CONTROL.run at 0, so that STATUS reads HELD.
#. Write 1 to MBIST_CTRL (0x0080). The write answers SLVERR if the core is
   not HELD or a test already runs.
#. Poll MBIST_STATUS (0x0084) until done (bit 1) reads 1. The test takes
   10,243 core_clk cycles, 73.16 us at 140 MHz, plus the register port's
   crossing.
#. The macros pass when MBIST_STATUS bits 7:4 read 0. Otherwise each set bit
   names a failing macro, and MBIST_FAIL (0x0088) gives the first failing
   read: address, macro, March element, background, lowest failing bit and
   whether more bits failed.
#. Write both phase tables again before the first run. The test leaves every
   macro holding its checkerboard pattern, not the tables' contents.

A core reset during a test ends it with the macros' contents undefined, and
an AXI reset alone leaves it running. Software can run the test in the field
as well, between runs, at the cost of rewriting the tables.

What neither scan nor the test covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan sees each macro as a black box, so it observes neither the macros'
input pins nor the multiplexers between the last registers and them. The
self-test drives those pins through the test arm of each multiplexer, so it
exercises the pins, the multiplexers' outputs and the macros' read paths into
the capture registers. The function's arms of those multiplexers (the banks'
write register, read address and enables, the tables' lookup and register
port selects) are covered by neither, and only the chip's functional tests
reach them. The macros' A_BIST_* pins
are tied inactive and are not tested.

Figures
~~~~~~~

* The block draws 42.03 mW on the workload at the typical corner with the
  test idle, against 41.77 mW for release 1.6 (run 34). The static drop is
  0.29% on the worst rail at release 1.6's 150 feed points.
* Shift-mode port skew is 0.377 ns at sign-off against the 0.5 ns bound, and
  functional port skew 0.236 ns in the own report. The timing views give
  every port within 17.2 ps of the flat block at both corners (``make
  views-check``).
* The power during a test was not measured. The datapath is held then,
  while all four macros take an access in every cycle.
* The 34 spare clusters and the revision pairs are release 1.6's, tied, so
  later metal changes start from release 1.7's layout as from release 1.6's.
* The scan chains hold 4,482 registers, two chains of 561 and six of 560.
* The views are built by ``make mbist-views`` into
  ``build/agrigento_chan_mbist/views/``.

Release 1.8
-----------

Release 1.8 is release 1.7 with a data-retention pause of the memory
self-test, made in metal alone on release 1.7's routed layout. It drops into
release 1.7's place in the chip, and for the chip it changes the following.

* Only signal wires and vias change. No cell is added, moved or resized, and
  ports, pin shapes, pin order, outline and base layers are release 1.7's,
  which sign-off's frozen check confirms. ``make retention-xor`` lists the
  mask layers that differ from release 1.7's GDS and fails on any layer other
  than Metal1 to Metal5 and Via1 to Via4, and ``make retention-lef`` compares
  the abstract's size and pin shapes with release 1.7's.
* ID's version field reads 0x08. Outside a self-test, and in a test started
  without the pause bit, the block is release 1.7's.
* The change takes 28 spare cells of clusters 11, 10 and 5, the two
  flip-flops of cluster 11 among them. The views are built by
  ``make retention-views`` into ``build/agrigento_chan_retention/views/``,
  where ``spare_cells.tsv`` gives each used spare's function. Later metal
  changes start from release 1.8's layout with the spares that it lists as
  tied.
* The two spare flip-flops, the pause request and paused, join chain 4 after
  ``u_mbist.address_d[1][3]``, so chain 4 holds two more registers than in
  release 1.7 and the other chains are unchanged. The tester's chain lengths
  must follow the release.

Data-retention test
~~~~~~~~~~~~~~~~~~~

At speed, the unpaused test reads a cell at 0 again within 2,045 core cycles
of its write (address 0, from element 2 to element 3) and a cell at 1 within
1,023, so it finds a retention fault only where the cell loses its value in
less time than that (``tests/retention/README.rst``). A paused test holds
every cell at 0 through the first pause and at 1 through the second, and
finds a cell that loses its value within the pause. The chip's test program
runs it after scan, from the AXI4-Lite port:

#. Release both resets and leave CONTROL.run at 0, so that STATUS reads HELD.
#. Write 0x3 to MBIST_CTRL (start and pause). The write answers SLVERR if the
   core is not HELD or a test already runs.
#. Poll MBIST_STATUS until paused (bit 2) reads 1. Every cell holds 0.
#. Wait the chosen retention time.
#. Write 0x4 to MBIST_CTRL (resume).
#. Poll MBIST_STATUS until paused reads 1 again. Every cell holds 1.
#. Wait the chosen retention time.
#. Write 0x4 to MBIST_CTRL.
#. Poll MBIST_STATUS until done (bit 1) reads 1.
#. Read the fail bits and MBIST_FAIL as in release 1.7. A cell that lost a 0
   is reported in element 1, and one that lost a 1 in element 2, both on
   background 0.
#. Write both phase tables again before the first run, as after any test.

The test takes 10,243 core cycles plus the two pauses plus the polling. Each
pause counts from the first cycle in which paused reads 1 to the cycle in
which its resume is performed, so it holds the poll that sees paused, the
chosen wait and the resume's crossing of the register port. The block adds
nothing else. It has no timer, and the length of each pause and any change of
the supply during it are the test program's. A resume written before paused
is seen has no effect and is not kept, so the program must see paused before
it resumes. A core reset during a pause ends the test with the macros'
contents undefined, and an AXI reset alone leaves it paused.

Power and drop during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power and static drop during a self-test come from sign-off's own power
and drop checks, run on release 1.8's routed layout with the segments run's
unpaused test (core edges 46 to 10,280 at 7.143 ns) as the workload, with the
configuration ``signoff/agrigento_chan_retention_test.toml`` (record 038).
The block draws 37.06 mW at the typical corner during the test, 18.72 mW of
it in the four macros, with a static drop of 0.26% on the worst rail,
against 42.03 mW and 0.29% on the workload. A pause
was not measured. No macro is accessed then, and the datapath is held.

What neither scan nor the test covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7's list stands. The spare cells that release 1.8 uses are now
logic like any other: the two flip-flops are on chain 4, and the gates that
feed registers lie between scanned ones. The gates that release the test arms during a
pause drive the macros' input multiplexers, which scan does not observe, and
an access made during a pause changes no result unless it reaches a compare.
The test therefore does not show a macro accessed during a pause. The design
is checked for it on the final netlist (:doc:`verification`).
