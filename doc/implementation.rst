Implementation
==============

This document gives the floorplan, power grid, clocking and timing budgets of
``agrigento_chan``, and derives their main sizes. Figures of a particular
layout name the run in ``runs/`` that produced them.

Outline
-------

The die is a 3:2 rectangle with a core inset of 10 um, rounded inwards to
whole sites (0.48 um) and rows (3.78 um). Its area follows from the
synthesized netlist at a starting utilization of 52%:

.. code-block:: text

   core area = (standard-cell area + SRAM area) / 0.52
             = (456,516 + 460,740) um2 / 0.52 = 1,763,954 um2       (run 2)
   die       = 1,653.63 x 1,102.42 um, core 1,765,879 um2, 51.94%

The SRAM area is fixed at 460,740 um2 (two 2P macros of 685.49 x 219.77 um
and two 1P macros of 416.64 x 191.34 um). The floorplan script computes the
outline from the netlist it reads. The outline is frozen at RTL freeze.

Macros and units
----------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (run 2, um)
     - Orientation
     - Pins face
   * - u_delay.u_bank_even
     - 10.08, 11.34 (south-west corner)
     - MX
     - north, into the delay channel
   * - u_delay.u_bank_odd
     - 10.08, 393.12
     - R0
     - south, into the delay channel
   * - u_fraction.u_table_0
     - north-east corner, flush with the core
     - R0
     - south, towards the core centre
   * - u_fraction.u_table_1
     - south-east corner, flush with the core
     - MX
     - north, towards the core centre

Every signal pin of these macros lies on the master's south edge, so the
orientation turns it to the logic that uses it. The two banks stand at the
west core edge with a delay channel of 162 um between their pin edges (160 um
rounded up to a row boundary), and the tables stand in the east corners.
Only the macros, the keep-outs, the frame bus regions and the pins are fixed;
the placer places every unit.

.. image:: images/placement.png
   :width: 600

The placed layout of runs 10 and 11, which is the same
(``doc/images/placement.png``, written by ``make images``), differs from the plan's sketch, which put the model unit and
the register file at the east mouth of the delay channel. The write path, the
read capture registers and the ddc_* pins sit in the channel and at its west
mouth as planned. The model unit and the register file were placed north of
the odd bank, west of the core's centre, next to the bridge and the west pins.
The rotator and the filterbank fill the middle of the core from the channel's
east mouth northwards, the FFT lies south-east of them, and each fraction lane
sits at its own table's pin edge. The south-west of the middle, between the
even bank and the south table, holds little logic.

.. list-table:: Placed units, runs 10 and 11 (``flow/placement_report.py`` on the placed DEF)
   :header-rows: 1

   * - Unit
     - Centre (um)
     - 90% of its named cells within (um)
   * - model loop registers (u_model d, d1, d2, p, p1, p2)
     - 616, 949
     - x 389 to 836, y 807 to 1,072
   * - u_regs
     - 609, 837
     - x 364 to 828, y 724 to 954
   * - u_bridge
     - 79, 783
     - x 25 to 213, y 705 to 928
   * - u_delay
     - 378, 391
     - x 55 to 679, y 248 to 758
   * - u_rotator
     - 632, 421
     - x 383 to 1,045, y 266 to 781
   * - u_pfb
     - 867, 477
     - x 712 to 1,042, y 172 to 762
   * - u_fft
     - 1,221, 408
     - x 1,008 to 1,471, y 127 to 656
   * - u_fraction
     - 1,419, 622
     - x 1,224 to 1,619, y 217 to 886

The model loop's registers span 447 x 265 um. Its worst path has 1.711 ns of
slack after placement and 1.750 ns on the routed layout of run 11, both at
the slow corner, so the placement away from the channel costs it nothing that matters.
The loop outputs reach the rotator lanes and the table address generators
through their registered copies. In bins of 37.8 um (ten rows), with the
macros and their keep-outs taken out, the placed density is 54% at the median
and 77% at the 99th percentile, and peaks at 88.6% in one bin at x 1,550,
y 680 um, beside the north table's pin edge. One bin in a thousand is above
80%.

Each macro has a hard keep-out of 12 um along its pin edge, for the escape
routes, and 4 um on its other edges, and rows are cut 4 um around it. No
signal layer crosses an SRAM from north to south, so nothing that needs the
delay channel is placed beyond a bank.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Place (run 2)
     - Layer
   * - ddc_*
     - west
     - the delay channel's mouth
     - Metal3
   * - s_axil_*, clocks, resets, test_mode, scan_*
     - west
     - north of the SRAM stack
     - Metal3
   * - chan_*
     - east
     - 120 um centred at mid-height
     - Metal3
   * - fb_in_*
     - north
     - x 824.16 to 1,098.72 um, 1.92 um apart
     - Metal4
   * - fb_out_*
     - south
     - each bit at exactly its fb_in_* bit's x
     - Metal4

The frame bus band lies between the 2P banks and the 1P tables, where no
macro stands. Stage 1 of the frame bus is held within 60 um of the north edge
and stage 2 within 60 um of the south edge by placement regions, so each port
path is short and the 1,080 um crossing takes the whole cycle between the
stages.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - Metal5
     - horizontal straps over the core, midway between two rails
     - 1.4 um
     - a VDD and VSS pair every 98.28 um (26 rows)
   * - Metal5
     - straps over each SRAM, across its Metal4 VDD!, VDDARRAY! and VSS! pins
     - 2.0 um
     - a pair every 20 um
   * - TopMetal1
     - vertical straps, the block's supply pins
     - 2.2 um
     - a pair every 100 um

Nothing is drawn on TopMetal2, which belongs to the chip. The chip's TopMetal2
straps cross the block's TopMetal1 straps and feed them there; the integration
notes give the pitch.

The widths follow from the current and the tracks, not from the drop. A first
vectorless estimate at the typical corner gives about 115 mW, or 96 mA at
1.2 V. The 3% limit allows 36 mV per rail. Fed where chip straps cross every
200 um, a TopMetal1 strap drops about 0.24 mV, the Metal5 and Metal1 spread
about 0.07 mV, and the via stacks to the rails about 0.34 mV, under 1 mV in
all, or below 0.1% of the supply. Even fed only at the die's north and south
edges the strap drop rises to 7.5 mV, about 0.7%. Each TopMetal1 strap carries
about 2.8 mA against a current limit of 33 mA. The rail via stacks under the
straps take about 4.4% of the vertical Metal2 to Metal4 tracks, and the Metal5
straps 2.9% of Metal5. A Metal5 strap wider than 1.4 um, or off the row grid,
leaves rails without a via, so the width is the widest that connects every
rail. The sign-off figure of the drop comes from the workload's power on the
routed layout.

Clocks
------

core_clk enters on the west edge. One tree drives every register on it, with
the port registers at all four edges balanced to the mean arrival, and a
fanout of at most 8 at every level, which the kit's Liberty sets. The SRAM
clock pins are taken early: their reads need 6.56 ns (2P) and 6.38 ns (1P) of
the 8.695 ns period before derating, while their address and data inputs have
several nanoseconds to spare. Their buffers are tapped no higher than the
output of the root buffer, so that the core_clk pin drives that buffer alone
and stays one small load for the chip. axi_clk drives a small tree of its own
in the north-west. 334 clock gates (sg13g2_slgcp_1), 285 of them inferred by
synthesis and 49 instantiated in the RTL, hold every register group that has
an enable, with scan_en as their test enable.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV. A budget is
the period less the 0.26 ns setup uncertainty, 8.435 ns for releases 1.0 and
1.1 and 6.883 ns for the 140 MHz grade (release 1.2). A path delay includes
the capturing register's setup time. The grade's column gives the slack that
release 1.0's routed paths would have at 7.143 ns, which is what the grade had
to recover.

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - Path
     - Budget at 8.695 ns (1.0, 1.1)
     - At 7.143 ns (1.2)
     - Plan
   * - model loop
     - 8.435 ns; 6.685 ns used in run 11 (+1.750)
     - 6.883 - 6.685 = +0.198 ns on release 1.0's layout
     - carry-save step over the widened accumulators, swap decision precomputed; synthesis at the new period
   * - FFT twiddle and fraction-lane multipliers
     - 8.435 ns; 6.973 ns used in run 11 (+1.462)
     - 6.883 - 6.973 = -0.090 ns on release 1.0's layout
     - synthesis at the new period first, then restructuring within the same stages if short
   * - loop outputs to the rotator lanes and table address generators
     - one cycle a stage
     - one cycle a stage
     - registered outputs, registered again next to each consumer
   * - delay-buffer read (2P)
     - 8.435 - 6.89 (derated access) - 0.33 (setup), about 1.2 ns
     - 6.883 + advance - 6.89 - 0.33, so +0.06 ns at the 0.4 ns advance and +0.46 ns at 0.8 ns, before OCV on the two clock branches
     - capture at the DOUT pins, bank multiplexer in the next cycle; banks clocked early
   * - table read (1P)
     - 8.435 - 6.70 - 0.33, about 1.4 ns
     - 6.883 + advance - 6.70 - 0.33, so +0.45 ns at a 0.6 ns advance
     - capture at the DOUT pins
   * - SRAM address, data and enable inputs
     - several nanoseconds
     - 6.883 - advance - setup (at most 0.85 ns for the enables), about 5.2 ns at 0.8 ns
     - no change
   * - stream input
     - 8.435 - 3.5 = 4.9 ns
     - 6.883 - 3.5 = 3.38 ns
     - port registers at the west edge
   * - channel output
     - 8.435 - 3.9 = 4.5 ns
     - 6.883 - 3.9 = 2.98 ns
     - port registers at the east edge
   * - frame bus ports
     - 8.435 - 4.3 = 4.1 ns each side
     - 6.883 - 4.3 = 2.58 ns each side
     - stage registers within 60 um of their own edge
   * - frame bus, stage 1 to stage 2
     - 8.435 ns for about 1,100 um
     - 6.883 ns for about 1,100 um
     - north to south on Metal4, since Metal5 runs east to west and carries the straps
   * - AXI4-Lite ports
     - 17.391 - 0.26 - 8.7 = 8.4 ns
     - unchanged
     - bridge registers near the west pins
   * - crossings
     - 8.695 ns, hold cut
     - 7.143 ns, hold cut
     - request, acknowledge, held data both ways, the core reset into axi_clk; if the register read multiplexer missed the shorter bound, the read address would be decoded in axi_clk as the held address loads, which adds no core_clk edge

Register port crossing
----------------------

The bridge (axi_clk) and the register file (core_clk) pass one transfer at a
time by a four-phase handshake on two levels, req and ack, each taken into the
other clock by a two-flop synchronizer (``u_regs.u_req_sync``,
``u_bridge.u_ack_sync``). The transfer and its response cross as held
registers. The constraints bound every path out of them to one core period
(8.695 ns) and cut their hold checks, which is safe only while the held
registers stay still for as long as the other clock reads them:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Written on
     - Still at every edge before which
   * - ``u_bridge.req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``
     - axi_clk
     - the edge after a transfer is accepted, which is also the edge that raises req
     - req or ack is high
   * - ``u_regs.rsp_rdata_q``, ``rsp_err_q``
     - core_clk
     - the edges of an access, before which the synchronized request is high and ack low; the last of them raises ack
     - ack is high, or the synchronized request is low

The held registers therefore change on the same edge as the level that
announces them, not ahead of it, although the comments in the constraints
speak of them as held from before req or ack rises. The synchronizers cover
this. The core reads the request no earlier than the third core_clk edge
after req reaches its synchronizer, more than 17.39 ns after req and the
request left the bridge, and the bridge takes the response on the third
axi_clk edge after ack reaches its synchronizer, more than 34.78 ns after both
left the register file. The bridge accepts the next transfer only once its
synchronizer shows ack low, so the request is still until after ack falls.

``tb/crossing_premises.sv`` checks both rows. Its checks are bound into the
bridge and the register file and compare the held registers at each edge with
their values at the edge before. Since sign-off's bench may not reach inside
the design, ``make premises`` runs every bench run with them, in CI as well.
It also runs them on the broken copies of ``tests/premises``, each of which
must fail its check.

Timing exceptions
-----------------

The constraints hold 19 exception commands: the common file's four crossing
bounds and their four hold cuts, read in both modes, the functional file's
bound on the scan chain's one step between the clocks and three reset bounds,
each with its hold cut, and three case analyses. Sign-off records 3,960
excepted endpoints in ``runs/signoff.csv``. That file holds only this total
and the count of commands. The share of each command below is from
``make exception-cover`` (``flow/exception_cover.tcl``) on the routed layout
of run 10, at the slow corner, whose sign-off measured the same total.

.. list-table::
   :header-rows: 1

   * - Line
     - Exception
     - Launch and capture
     - func
     - shift
   * - common 18
     - bound, ``u_bridge.req_q`` to ``u_regs.u_req_sync.stage1_q/D``
     - axi_clk to core_clk
     - 1
     - 1
   * - common 21
     - hold cut, the same path
     - axi_clk to core_clk
     - 1
     - 1
   * - common 26
     - bound, ``u_regs.ack_q`` to ``u_bridge.u_ack_sync.stage1_q/D``
     - core_clk to axi_clk
     - 1
     - 1
   * - common 29
     - hold cut, the same path
     - core_clk to axi_clk
     - 1
     - 1
   * - common 34
     - bound, held request to every core_clk endpoint
     - axi_clk to core_clk
     - 952
     - 952
   * - common 38
     - hold cut, the same paths
     - axi_clk to core_clk
     - 952
     - 952
   * - common 44
     - bound, held response to every axi_clk endpoint
     - core_clk to axi_clk
     - 33
     - 33
   * - common 48
     - hold cut, the same paths
     - core_clk to axi_clk
     - 33
     - 33
   * - func 57
     - bound, chain 7's step from the lockup latch into a core_clk scan data pin
     - axi_clk to core_clk
     - 1
     - none
   * - func 59
     - hold cut, the same path
     - axi_clk to core_clk
     - 1
     - none
   * - func 68
     - bound, core_rst_n to both stages of ``u_core_reset``
     - the port to core_clk
     - 2
     - none
   * - func 71
     - hold cut, the same paths
     - the port to core_clk
     - 2
     - none
   * - func 77
     - bound, core_rst_n to ``u_bridge.u_core_ready_sync.stage1_q/D``
     - the port to axi_clk
     - 1
     - none
   * - func 80
     - hold cut, the same path
     - the port to axi_clk
     - 1
     - none
   * - func 83
     - bound, axi_rst_n to both stages of ``u_axi_reset``
     - the port to axi_clk
     - 2
     - none
   * - func 86
     - hold cut, the same paths
     - the port to axi_clk
     - 2
     - none
   * - func 6, func 8, shift 7
     - case analysis on test_mode and scan_en
     - constants
     - 0
     - 0
   * - total
     -
     -
     - 1,986
     - 1,974

The two modes add up to 3,960, the recorded figure, with a bound and its hold
cut counted apart and the common lines counted once in each mode. The modes
have 993 and 987 distinct endpoints. The reason for each line stands in the
comment above it in the constraints.

No excepted path lies inside one clock; the script counts such paths for
every command and finds none. Every path of the eight crossing lines and of
the scan step is launched by one clock and captured by the other, and the six
reset lines start at an asynchronous input port, whose zero input delay on the
capturing clock only gives the bound a start. The scan step bound names the
scan data pins of every core_clk register but starts only at axi_clk
registers, and the only such path is the lockup latch's; axi_clk's own scan
steps stay timed as any path of that clock. The held request reaches 371 data
pins and 43 clock gate enables in ``u_regs``, 384 coefficient register inputs
and one clock gate enable in ``u_pfb``, one register in ``u_fraction``, and
152 pins of the two table SRAMs (address 18, data 64, bit mask 64, and the
memory, write and read enables 6), counted on run 5's layout. Its worst path
has 2.160 ns of slack against the bound with the flow's parasitics, and the
other bounds have 7.3 ns or more.

Routing
-------

Signals use Metal2 to Metal5 and clocks the same layers; nothing is routed on
TopMetal1 or TopMetal2. Global routing uses capacity adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, and ends without overflow.
``doc/images/congestion.png`` shows its congestion map and
``doc/images/layout.png`` the routed layout, both from run 11.

Fill and decap
--------------

After global routing and antenna repair, and before detailed routing, every
gap of four sites or more in the rows is filled with decap cells
(sg13g2_decap_8, then sg13g2_decap_4) and the rest with sg13g2_fill_2 and
sg13g2_fill_1, so that the router sees their Metal1 shapes. The gaps beside
the clock tree's buffers and along the SRAMs' keep-outs are filled like any
other. Run 11 holds 54,855 decap cells (49,669 of the 8-site cell and 5,186 of
the 4-site one) with 663,769 um2, 37.5% of the core, and 13,309 fill cells;
sign-off's DRC found no violation. The whole block leaks 0.05 mW at the
typical corner.

Scan
----

Every flop is swapped to its scan twin after the floorplan and before the
power grid. After global placement the flops are stitched by location into
eight chains of 539 registers, the last of 538. A gated branch of the clock
tree is cut into compact groups of up to 32 registers, which stay together in
a chain, and the ungated registers and the synchronizer pairs are placed by
location alone. The groups fill horizontal bands of the core from south to
north, each band running east along its lower half and back west along its
upper half, so that both ends of a chain lie near the scan pins on the west
edge. Chains 0 to 6 hold core_clk registers. Chain 7 starts on the 92 axi_clk
registers and passes to core_clk through the block's only lockup latch
(sg13g2_dllrq_1, enabled while axi_clk is low). Between the branches of one
clock tree no latch stands: the tree is balanced, and the flow's hold repair
in shift mode at the fast corner pads the few scan steps that need it. Each
chain ends on a register that reset defines, never on a synchronizer's first
stage, so scan_out is known after a functional reset. Buffers and inverters
that placement repair had put on the tied scan pins and that stitching leaves
without a load are removed. scan_en gets a buffer tree of five levels.

.. list-table:: Scan, runs 5 and 11
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 11
   * - lockup latches
     - 415, one at every change of clock gate branch
     - 1, at the change of clock
   * - chain lengths
     - 598 to 608 on core_clk, 92 on axi_clk
     - 539 (seven chains), 538
   * - chain wire, Manhattan distance between successive registers and the pins
     - 131.5 mm
     - 140.9 mm
   * - worst shift-mode hold on a scan data pin, fast corner (``make scan-hold``)
     - +0.112 ns
     - +0.114 ns
   * - scan_out after reset, four-state check on the final netlist
     - unknown on 3 chains, left out of the check
     - known on all 8, checked

The chain wire is 7% longer than run 5's, because the groups of a branch are
cut into bands of exact length; the estimate is the distance between the
registers, not the routed length.

Release 1.1 ECO
---------------

Release 1.1 is built by ``flow/eco.tcl`` on release 1.0's final database,
after the patched RTL has been synthesized in a copy of the sources with
release 1.0's synthesis script.

Logic
~~~~~

``flow/eco_cone.py`` compares the two synthesized netlists. The registers and
clock gates that only the patched one has are new: the two flag registers
``u_rotator.r_full``, the 16 count registers ``u_regs.clip_count_q`` and the
count's clock gate ``u_regs.u_clip_gate``. Their fan-in cones are traced back
to registers that both netlists have, and those cells are copied into the
database with the new registers' names. Register names match between the
netlists, and gate and net names do not, so a cone input is found by the
register that drives it. The cones take 109 cells: the comparators of the
flags, the saturating adder, the clear's selection and the decode of a write
to word 7.

The read multiplexer is not copied, since its cone in the patched netlist
reaches every register that the port can read. It is patched at the input of
each response register instead. Bits 15:0 get an AND-OR with the decode of
word 7 and the count bit, bit 8 is cleared and bit 9 set for ID, which makes
the version 0x02, and the error register loses the SLVERR of word 7. These 28
cells are written by hand in the script. The ECO's netlist is proved equal to
the patched RTL (``make eco-equiv``).

Clock, reset, scan enable and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flags join the nearest ungated core_clk leaf that drives registers and
has room under the fanout limit of eight. The count's clock gate joins the net
of the response register's gate, whose branch has the same form, and drives a
root buffer (``sg13g2_buf_8``) and two leaf buffers (``sg13g2_buf_4``) of
eight registers each. The tree drives such gates early to make up for their
buffers, so the count arrives with the response register that reads it. The
reset and scan enable pins join the nearest net of their trees with room. The
16 count registers enter chain 5 and the flags chain 2, each group in
nearest-neighbour order between the nearest register of its unit and that
register's predecessor.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell is first put at the mean of the cells it connects to, and
registers at the mean of their inputs, so that the flags stay at the rotator.
Then the fill and decap come out, every start cell is locked, and the
legalizer moves only the new cells into free sites. Repair then sees only the
new cells and the nets whose pins changed, so it buffers no net that the ECO
does not touch, and it inserted 21 buffers and one hold buffer. The fill and
decap that no new cell overlaps go back under their own names, and new fill
cells (``ECO_FILL_*``) close the gaps. Every net whose pins changed loses its
wires, and the global and detailed routers route those nets again.

.. list-table:: The ECO, run 17
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (registers and gate, cone, read patch, clock buffers, repair)
     - 181 (19, 109, 28, 3, 22)
   * - start cells moved, resized or removed
     - 0
   * - fill and decap cells replaced, new fill cells
     - 317, 176
   * - nets whose wires were routed again (the script's count; sign-off counts its own)
     - 265
   * - router violations, antenna violations
     - 0, 0
   * - largest move of a new cell by the legalizer
     - 81.5 um, since the register file's rows are full near the count's cone

Setup slack in shift mode at the slow corner fell from +2.098 to +1.617 ns in
run 17, on the held request's bound from ``u_bridge.req_addr[3]`` to
``u_regs.rsp_rdata_q[0]``. The read patch puts a gate in series there, placed
at the mean of the cells it connects to and 68 um south of the register,
which lengthens the multiplexer's output wire, and the word-7 decode adds
loads to the address bits.

Release 1.2: 140 MHz grade
--------------------------

Release 1.2 is release 1.1's logic with core_clk at 7.143 ns, synthesized and
laid out again in release 1.1's outline and with its pins. Its sources are
``rtl/`` with ``eco/clip_count.patch`` applied to a copy. Patches of the grade
would go in ``grade/`` and be applied after it, but none was needed. The copy
takes the grade's constraints from ``grade/``, and synthesis runs in it with
the released script. The layout runs release 1.0's flow with the grade's
settings (``grade/settings.tcl``), which flow/settings.tcl reads last.
Releases 1.0 and 1.1 rebuild byte for byte (record 018).

Synthesis and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 7.143 ns gave 29,974 cells against 29,732 for release 1.1's
synthesis (sign-off's count), 0.8% more, and 921,570 um2 against 920,174 um2.
The 5 to 10% growth that was allowed for did not occur, so the outline holds
52.1% at the floorplan and 58.2% after the tree and repair (35,231 placed
cells, run 18).

The outline, macro places and grid follow from the fixed die height, as in
release 1.0. The pin placer's choice follows the netlist, so a first
floorplan of the grade put the side pins elsewhere (axi_clk 37.8 um further
north, for one). The grade therefore takes every pin from release 1.0's
floorplan, which release 1.1 keeps. Sign-off's frozen check compares ports,
pins, pin order and outline with release 1.1's final layout.

SRAM clocks
~~~~~~~~~~~

The banks are aimed 0.8 ns ahead of the mean register arrival and the tables
0.6 ns, which gives both reads about the same margin. The taps are chosen on
the placed tree, and for all four macros the nearest to the aim is the root
buffer's output, the earliest tap allowed. On the routed layout at the slow
corner the four SRAM clocks arrive 0.817 to 0.832 ns ahead of the registers'
mean insertion of 1.509 ns (``make skew``, run 19), so the tables run with
more advance than they need. The worst bank read has +0.374 ns of slack at
sign-off. It is the grade's worst setup path, and ``make bank-read-check``
reports it from the routed database beside the model loop. The banks'
address, data and enable inputs keep 3.5 ns or more with the flow's
parasitics and the tables' 3.1 ns.

Frame bus
~~~~~~~~~

The stage-1 and stage-2 regions of the frame bus and its pins are unchanged.
The routed layout below (``make grade-images``, run 18) shows the bus as the
band of Metal4 between the banks and the tables.
The router takes 89.4% of the wire of the 144 nets from stage 1 to stage 2
north to south on Metal4 (7.9% Metal2, 2.1% Metal3, 0.7% Metal5), with no
track held for them. The path has +4.93 ns of slack, so neither a reservation
nor repeaters on the way were needed.

.. image:: images/layout_140.png
   :width: 600

``doc/images/congestion_140.png`` gives the grade's global-route congestion,
which ends without overflow.

Results
~~~~~~~

.. list-table:: Worst paths of run 18 at the slow corner, func mode (flow parasitics; the bank read from sign-off)
   :header-rows: 1

   * - Path
     - Budget
     - Slack
   * - model loop
     - 6.883 ns
     - +0.963 ns
   * - FFT twiddle multipliers
     - 6.883 ns
     - +0.272 ns
   * - rotator lanes
     - 6.883 ns
     - +0.587 ns
   * - bank read to capture
     - 6.883 ns and the advance
     - +0.374 ns
   * - stream input
     - 3.38 ns
     - +2.175 ns
   * - channel output
     - 2.98 ns
     - +2.205 ns
   * - frame bus in, out
     - 2.58 ns each
     - +1.329 ns, +1.894 ns
   * - frame bus, stage 1 to stage 2
     - 6.883 ns
     - +4.927 ns
   * - held request into core_clk (the register read multiplexer)
     - 7.143 ns bound
     - +1.250 ns
   * - AXI4-Lite ports
     - 8.4 ns
     - +7.425 ns

The register read multiplexer meets the shorter crossing bound, so the read
address is not decoded in axi_clk. The multipliers met the period after
synthesis at 7.143 ns without restructuring. Power at the workload rises to
47.0 mW at the typical corner and the worst static drop to 0.30% (VDD).

Release 1.3: spare cells and metal revision
-------------------------------------------

Release 1.3 is release 1.2's logic with spare-cell clusters over the
standard-cell area and an ID version field set by metal, synthesized and laid
out again at 7.143 ns in release 1.2's outline and with its pins. Its sources
are ``rtl/`` with ``eco/clip_count.patch`` and then
``spare/spare_revision.patch`` applied to a copy. The patch adds
``chan_spare_cluster`` and ``chan_revision``, instantiates 38 clusters at the
top as ``u_spare[0:37]`` and the revision cells in the register file as
``u_regs.u_revision``, and moves the copy's bench and model from version 0x02
to 0x03. The layout runs the grade's flow with ``grade/settings.tcl`` and
then ``spare/settings.tcl``. Releases 1.0 to 1.2 rebuild byte for byte
(record 021).

Spare clusters
~~~~~~~~~~~~~~

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - Cells
     - Count
     - Inputs tied
   * - sg13g2_sdfrbpq_1 (the design's scan flip-flop)
     - 2
     - CLK, D, SCD, SCE low, RESET_B high
   * - sg13g2_slgcp_1 (the design's clock gate)
     - 1
     - CLK, GATE, SCE low
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 3 each
     - NAND inputs high, NOR inputs low
   * - sg13g2_inv_1
     - 2
     - low
   * - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_buf_4
     - 1 each
     - low
   * - sg13g2_tiehi, sg13g2_tielo
     - 1 and 4
     - 39 tied inputs, at most 8 on each tie cell

A cluster is 83.04 um of cell width, 313.9 um2, placed as two abutting rows
of 41.76 x 7.56 um. Every input is tied by the cluster's own tie cells, so
every output is a known constant, and a metal change frees an input by
cutting its tie connection. The outputs are left open. Tying the flip-flops'
clock low and their reset high keeps them out of the clock tree and the
chains until a change uses them.

The grid divides the core into 8 columns and 6 rows (204.5 x 180.2 um) and
puts a cluster at the centre of each cell of the grid whose cluster would not
touch a macro's keep-out, a frame-bus region or the delay channel. That
leaves 35. The channel between the 2P banks is closed to north-to-south
wires, so three more clusters sit along its middle at x = 110, 310 and
510 um, away from the bank read paths at its west end. With 5 rows, as the
plan's pitch of about 200 um suggests, the strip above the odd bank kept
cells 251 um from the nearest cluster, so the sixth row was added. The worst
distance is then 191.1 um (Manhattan) against the plan's bound of 200 um.

.. list-table:: Spare and revision cells
   :header-rows: 1

   * - Item
     - Plan
     - Release 1.3
   * - clusters
     - about 33
     - 38 (35 on the grid, 3 in the channel)
   * - spare cells
     - about 690
     - 798, of which 190 tie cells
   * - spare area
     - about 10,500 um2
     - 11,928 um2, 1.2% of the placed cell area
   * - revision cells
     - 16
     - 16, 116 um2
   * - largest distance to a cluster
     - about 200 um
     - 191.1 um

The floorplan script finds the core box, the macro keep-outs, the frame-bus
regions and the channel by query, places every cluster before global
placement and marks its cells FIRM. The combinational spares, the tie cells
and the tie nets are dont_touch, so no repair resizes or buffers them. The
spare flip-flops and clock gates are fixed but left free of dont_touch,
because the clock tree builder stops on a dont_touch flip-flop. Scan
replacement, stitching and the stitch stage's sweep of buffers and inverters
without a load skip ``u_spare*`` by name. The scan check then confirms that
each of the 114 spare flip-flops and clock gates is tied off.

Revision field
~~~~~~~~~~~~~~

ID bits 15:8 come from eight tie-high and tie-low pairs in
``u_regs.u_revision``. Each bit's net is joined to one cell of its pair, and
the other cell drives nothing. The wires carry dont_touch in the RTL, so
synthesis keeps each net up to one gate of the read multiplexer instead of
folding the constant into it. After global placement the 16 cells are placed
side by side in one row at the centre of their eight loads, at
(450.72, 846.72) um, and fixed there. A change of version is then a change of
one via or a short wire per bit.

Synthesis and closure
~~~~~~~~~~~~~~~~~~~~~

Synthesis at 7.143 ns gave 30,843 cells (sign-off's count) against 29,974
for release 1.2: 798 spare cells, 16 revision cells and 55 more gates. The
version bits are nets now and take read multiplexer gates, and synthesis
builds other logic in another form as well. Cell area is
934,017 um2 against 921,570 um2. Utilization is 52.82% at the floorplan and
58.9% final, with 34,161 cells after placement and 35,841 in the final
layout. Outline, pins, macro places, grid and SRAM clock advance are release
1.2's, and sign-off's frozen check shows no change of ports, pins, pin order
or outline against release 1.2's final layout.

.. list-table:: Release 1.3 against release 1.2 at the slow corner (run 21, sign-off's figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func
     - +0.374 ns (bank read)
     - +0.390 ns (bank read, u_bank_even to word_even[17])
   * - setup, shift
     - +1.230 ns
     - +1.058 ns
   * - hold, worst (fast corner)
     - +0.085 ns
     - +0.104 ns
   * - bank read, flow parasitics
     - +0.344 ns
     - +0.353 ns
   * - model loop, routed
     - +0.963 ns
     - +1.107 ns (u_model.p1[3] to u_model.p[79])
   * - SRAM clocks ahead of the mean
     - 0.82 to 0.83 ns
     - 0.77 to 0.83 ns (own skew report)
   * - power at the workload, typical
     - 47.0 mW
     - 47.3 mW

The channel clusters left the bank read where it was: its slack moved from
+0.374 ns to +0.390 ns at sign-off. The flow's own worst path at the slow
corner is the fraction lane's multiply into ``u_fraction.g_lane[1].upper_i``
(+0.299 ns with the flow's parasitics), which sign-off reads above the bank
read.

Resynthesis with another version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later metal-only change will be checked against a resynthesis of its
patched sources. ``make spare-resynth`` synthesizes 1.3's sources again with
only the revision value changed (0x03 to 0x04) and compares the two netlists
cone by cone, with generated names ignored. The second netlist has 31 more
cells. The reset synchronizers, the frame bus and the spare clusters come out
gate for gate the same. Every other unit has cones that differ in more than
buffers, most in u_model, u_pfb, u_fft and u_regs (record 021). A change made
in metal will therefore meet a resynthesis that has rebuilt most of the
logic in another form, as release 1.1's equivalence check did.

Release 1.4: output mute in metal
---------------------------------

Release 1.4 adds CONTROL.mute (:doc:`specification`) to release 1.3's routed
layout in metal alone. Every cell of release 1.3, fill, decap and ties
included, keeps its master and place, and only signal wires and vias on
Metal1 to Metal5 change. The change is one scripted stage on release 1.3's
final database (``flow/metal.tcl``), a route of the nets it touches
(``flow/metal_route.tcl``), and release 1.3's finish step, GDS and views in
``build/agrigento_chan_metal``. Its sources, which sign-off compares with the
layout, are release 1.3's with ``eco/output_mute.patch`` applied to a copy
(``make metal-src``). Releases 1.0 to 1.3 rebuild byte for byte (record
024). The first layout (run 24) put the read-back in another cluster, and
run 25 gives the layout described here.

Objects and spares
~~~~~~~~~~~~~~~~~~

``flow/metal_query.py`` reads release 1.3's final netlist and finds each net
that the change joins by its function, evaluating the cone of a register's D
pin gate by gate from the kit's Liberty functions. It stops with an error
when an object is missing or has another function.

.. list-table:: Objects found in release 1.3's final netlist (record 024)
   :header-rows: 1

   * - Object
     - Found as
     - Net
   * - CONTROL write enable
     - the net E in run_q's D cone for which D equals E ? wdata[0] : run_q
     - ``_17218_`` (a NOR3)
   * - write data bit 1
     - Q of ``u_bridge.req_wdata[1]``
     - ``u_bridge.req_wdata[1]``
   * - CONTROL read decode
     - a pair of nets, one a product term and one the complement of one, whose product is offset 1 in the control space outside a table read
     - ``_08879_`` and ``_15162_``
   * - read data bit 1
     - D of ``u_regs.rsp_rdata_q[1]``
     - ``net2747``
   * - f_valid and frame start
     - Q of ``u_fraction.f_valid`` and ``u_fraction.f_frame_start``, checked to reach chan_tvalid's and chan_tuser[4]'s D behind the synchronous reset alone
     - ``_17384_`` at chan_tvalid's D

Synthesis built run_q's enable as a hold (a DFFE with its mux), not behind a
clock gate, so mute takes the cluster's MUX2 as its hold in the same form.
The metal stage takes these spares, each checked to be still tied before it
is used:

.. list-table:: Spare cells used (``build/agrigento_chan_metal/metal/spares_used.tsv``)
   :header-rows: 1

   * - Cluster
     - Cells
     - Function
   * - 16, at (705, 820) um, 167 um from run_q
     - u_ff_0, u_mux
     - mute, with its hold on the CONTROL write
   * - 15, at (705, 639) um, 49 um from the decode's drivers
     - u_nand_0, u_nor_0, u_nor_1, u_inv_0, u_buf
     - read-back of mute into bit 1 of the response register's D, the buffer driving the 520 um to that register
   * - 16, 22, 28, 33 and 37
     - u_buf
     - mute to the output stage, one buffer of drive 4 about every 204 um
   * - 36, at (1523, 639) um, 63 um from chan_tvalid's register
     - u_cg, u_ff_0
     - the frame decision behind its clock gate, enabled by f_frame_start
   * - 36
     - u_mux, u_inv_0, u_nor_0
     - chan_tvalid's D becomes f_valid's term AND NOT (f_frame_start ? mute : mute_frame)

The read-back sits in the cluster nearest the drivers of the two decode
nets. The first layout took cluster 16 for it, which put a 250 um branch on
the decode net ``_15162_``, a NAND2B of drive 1 that also serves bit 0's
read, and left the read-back's inverter to drive the 435 um to the response
register. Bit 0's crossing path lost 0.42 ns and the shift mode's worst
slack fell from +1.058 ns to +0.605 ns (record 024). Cluster 15 keeps the
decode's branches short, and its buffer drives the long wire.

Clocks, resets and scan enables go to the nearest net of their tree with
room under the fanout limit of 8. Mute takes run_q's leaf
(``clknet_leaf_75_core_clk``, 6 loads with it), and the frame decision's
clock gate an ungated leaf 16 um away (``clknet_leaf_362_core_clk``, 6
loads). run_q's reset net already drives 8 loads, so mute takes another net
of the register file's reset tree 10 um away, and the frame decision the
reset net of the fraction registers beside it. Both flip-flops and the clock
gate take scan_en leaves with room.

Each new flip-flop joins the chain of a register pair on its own clock leaf,
the pair nearest to it, so that neither link sees clock skew. Mute goes into
chain 5 between ``u_regs.armed_q`` and ``u_model.swap`` (346 um of added
scan wire). The frame decision's gated clock has no other sink, so it goes
into chain 4 between ``u_fraction.f_data[31]`` and ``u_fraction.f_data[23]``
on a leaf nearby. Chains 4 and 5 then hold 542 registers each, and 4,331
registers are on the chains.

ID bits 8 and 9 move from their tie-high cells to the tie-low cells of their
pairs, and bit 10 the other way, which gives version 0x04. The freed tie
cells stay in place with no load.

Route
~~~~~

The router, given a routed database, also reroutes neighbouring nets and the
clock trunks, whatever their wire type. The metal stage therefore removes
the wires of the 55 nets whose pins changed, and the route step runs in a
scratch session from the DEF in which every other routed net is held as
special wiring, so that the router sees its shapes as fixed. The pins of the
spare and revision cells were open in release 1.3, and its router ran other
nets over them, so the 40 nets with wire or via on Metal1 or Metal2 over a
touched pin, three clock nets among them (``clknet_6_48__f_core_clk``,
``clknet_leaf_26_core_clk`` and ``clknet_leaf_13__00197_``), are routed
again too. The routed nets' wiring is spliced into the stage's DEF, which is
read back and finished as release 1.3's layout was. The 95 nets take
11,438 um of wire and 1,030 vias, none on Metal1, and every other net keeps
release 1.3's geometry.

A layer-by-layer XOR of release 1.3's and release 1.4's GDS
(``make metal-xor``, ``build/agrigento_chan_metal/views/mask_layers.tsv``)
shows 8 changed mask layers: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4
and Metal5. Every base layer and Metal1 is unchanged.

Closure
~~~~~~~

The finish step gave no DRC violation and no antenna, and timing closed at
both corners and in both modes on the first route, so no repair was needed.

.. list-table:: Release 1.4 against release 1.3 (runs 22 and 25, sign-off's figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, func, slow corner
     - +0.390 ns (bank read)
     - +0.390 ns (bank read)
   * - setup, shift, slow corner
     - +1.058 ns
     - +1.054 ns
   * - hold, worst (fast corner)
     - +0.104 ns
     - +0.102 ns
   * - worst path through a touched net, flow parasitics
     - not applicable
     - setup +1.088 ns, hold +0.095 ns (``make metal-paths``)
   * - model loop, routed
     - +1.107 ns
     - +1.091 ns
   * - clock skew, port skew in shift mode
     - 125 ps, 81 ps
     - 222 ps, 177 ps
   * - power at the workload, typical
     - 47.3 mW
     - 47.2 mW
   * - nets rerouted (sign-off's frozen check)
     - not applicable
     - 89

One figure moved, inside its limit. The frame decision's flip-flop hangs on
its clock gate, and the gate on a leaf without the tree's balancing, so its
clock arrives 0.18 ns after the tree's mean. That sets the skew and the
shift mode's port skew (bound 1.2 ns). Its data paths, from mute and into
the valid gating, keep several nanoseconds.

.. image:: images/layout_metal.png
   :width: 480

The picture shows release 1.4's routed layout with the mute route (yellow)
from cluster 16 through the repeaters to cluster 36 (``make metal-images``).

Release 1.5: power recovery in the grade
----------------------------------------

Release 1.5 is release 1.4's function, synthesized and laid out again in every
layer at 7.143 ns in release 1.2's outline and with its pins, drawing 41.68 mW
on the workload at the typical corner against release 1.4's 47.24 mW (run 27,
record 028). Its sources are release 1.4's with ``power/power.patch`` applied
to a copy after the 1.1, 1.3 and 1.4 patches (``make power-src``). The patch
folds the mute into ordinary registers (``mute_q`` in chan_regs, the frame
decision ``mute_frame`` in chan_output), ties all 38 spare clusters again as in
release 1.3, sets the version to 0x05 in the RTL, the copy's model and the
bench, and holds the power changes below. The layout runs release 1.3's flow
with ``power/settings.tcl`` last, places the spare clusters and revision
pairs as release 1.3 does, and adds a power recovery stage between the route
and the final database (``flow/recover.tcl``). Releases 1.0 to 1.4 rebuild
byte for byte (record 028).

Breakdown
~~~~~~~~~

The changes were taken from the breakdown of release 1.4's sign-off power run
(record 027), made with ``tests/power/`` (``make power-breakdown``). Sign-off
scores a macro access from the clock pin's Liberty energy under its ``when``
condition, with the enable pins treated as independent signals. The delay
banks tie MEN to WEN on port A and MEN to REN on port B, so the figure goes
with the square of each port's duty. Release 1.4's banks drew 736 nJ each by
that rule and 1,567 nJ counted access by access, and the savings below are
predicted in sign-off's terms.

.. list-table:: Changes, predicted and measured (sign-off power at the typical corner; records 027 and 028)
   :header-rows: 1

   * - Change
     - Predicted (mW)
     - Measured (mW)
   * - each bank word written once, from a 16-bit holding register
     - 0.58
     - 3.70 for both bank changes (macros from 9.36 to 5.67)
   * - a bank read only when its word address moves
     - 2.43
     - in the line above
   * - the delay buffer's stages and read capture loaded with their valid or after a read
     - 0.4
     - 0.76 (registers 0.64, logic 0.12)
   * - cells downsized on the routed database to a setup floor of 0.15 ns
     - 0.3
     - 0.00 to 0.05
   * - clock tree balanced at the gates' clock pins
     - 0.5 to 1
     - 0.76
   * - the fraction unit's sample and product registers loaded with their valid
     - 0.2
     - 0.20
   * - release 1.4's function laid out again with none of the above
     -
     - 0.10 (47.14 against 47.24)

Power by group, release 1.4 (run 26) and release 1.5 (run 27):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 (mW)
     - Release 1.5 (mW)
   * - clock network
     - 8.224
     - 7.417
   * - sequential
     - 21.507
     - 20.431
   * - combinational
     - 8.149
     - 8.166
   * - macros
     - 9.364
     - 5.668
   * - leakage (in the groups above)
     - 0.049
     - 0.048
   * - total
     - 47.244
     - 41.682
   * - workload_ns, workload_energy_nj
     - 352,960.631 ns, 16,675 nJ
     - 352,960.631 ns, 14,712 nJ

Memory access
~~~~~~~~~~~~~

The memory rules are in :doc:`specification` (Memory access). Over the
workload's 49,406 counted cycles each bank now takes 6,245 writes and about
6,246 reads, against 12,491 and 24,981 in release 1.4 (``make
power-activity``). The phase tables still take 24,977 reads each, since their
address moves on every beat. The read-skip compare sits ahead of the macro
pins, from ``m_int_delay`` through the clamp, the subtraction and the
increment of the even bank's address to the enable register, so the bank
read from DOUT to the capture register keeps release 1.4's form (+0.326 ns at
the flow's parasitics, ``make bank-read-check``).

Area
~~~~

The floorplan's utilization is held to 52% within one point. Release 1.3
measured 52.82%, which left about 3,300 um2. The delay buffer's changes add 21
registers and their clock gates, and synthesis puts at most six registers
behind each gate, so a gated bit costs about 5 um2. Valid enables on all
982 candidate bits of the FFT, the fraction unit, the model and the input
would take about 4,700 um2. Release 1.5 gates the fraction unit's sample and
product registers (172 bits) and stops at 52.96% at the floorplan. The
phasor registers would take it to 53.05%. The FFT's stages, the model's
output registers and the input register stay ungated for that reason.

Clock tree
~~~~~~~~~~

Synthesis gives each enable one gate for at most six registers, so the gates
already sit at their registers. With the stock balancing the tree builder
hangs one or two cells below most of the 376 gates to match their delay to
the free branches. ``power/settings.tcl`` sets ``-no_insertion_delay``, which
balances at the gates' clock pins and builds core_clk's tree with fewer cells,
and builds axi_clk's tree again with the defaults, since its port registers
otherwise miss the port skew bound (0.567 ns against 0.522 ns in a trial).
Driving each gate's registers straight from the gate was tried and dropped:
the gate's drive of 1 left 230 clock pins above the 150 ps slew at the
typical corner, and with a slew bound only 6 of 377 gates qualified (record
028).

The gated registers come later than the free ones, so the skew report gives
0.815 ns over all core_clk registers at the slow corner (``make skew``). The
port registers stay within the bound: 0.404 ns in functional mode and 0.483
ns at sign-off in shift mode, where every register is a port register,
against 0.5 ns. Hold is +0.091 ns at the fast corner.

Power recovery
~~~~~~~~~~~~~~

``flow/recover.tcl`` reads the routed database with its extracted parasitics,
keeps the clock tree, the hold buffers, the macros and every dont_touch cell,
and runs the repair step's power recovery with a setup margin of 0.2 ns and
no buffering. Only the resized cells move in legalisation, every net on a
changed or moved cell is routed again, and fill goes back in. The stage fails
if any scene's setup slack at the extracted parasitics ends under 0.15 ns.
On run 27 it resized 901 cells and routed 1,461 nets again, and setup went
from +0.211 ns to +0.194 ns at the flow's parasitics (+0.262 ns at sign-off).

Release 1.6: single-port delay banks in a smaller outline
---------------------------------------------------------

Release 1.6 is release 1.5's function on single-port delay banks, in an
outline derived again from its own netlist for a smaller slot in the chip. Its
sources are release 1.5's with ``single_port/single_port.patch`` applied to a
copy after the 1.1, 1.3, 1.4 and 1.5 patches (``make single-port-src``). The
patch replaces the two-port wrapper by ``chan_sram_bank``, a single-port
RM_IHPSG13_1P_512x32_c2_bm_bist behind a write register (Single-port banks in
:doc:`specification`), reduces the spare clusters from 38 to the 34 that the
new grid places, and sets the version to 0x06 in the RTL, the copy's model
and the bench. The layout runs release 1.5's flow with
``single_port/settings.tcl`` last into ``build/agrigento_chan_1p``. Its first
layout (run 30) met every target but the supply feeds of the old outline, and
the second, with the wide clock gates moved up the tree, was signed off and
recorded (run 31, record 031). Releases 1.0 to 1.5 rebuild byte for byte with
the changed scripts (record 030).

Bank access
~~~~~~~~~~~

Each bank's write register loads on the pair that completes a word, where
release 1.5 wrote the word. A word goes to the macro in the first cycle in
which its bank has no read due, or by write-through with a read of its own
address. Reads keep release 1.5's decision, cycle and capture, so the read
path from DOUT to the capture register is the same logic as before. The
macro's MEN is the OR of the read and the write enable, and its address
multiplexer is selected by the registered read enable, so every pin of the
macro is driven from registers through at most one multiplexer and one
9-bit compare. An assertion in ``chan_sram_bank.sv``, left out of synthesis,
stops any simulation of the sources in which the write register loads while
its word still waits.

On the workload, 5,139 of each bank's 6,245 words go in on the edge on which
release 1.5 wrote them and 1,106 wait one cycle. No word waits longer and no
write-through happens there, so the memory case of ``tests/single_port``
drives the longer waits and the write-throughs (:doc:`verification`).

Outline
~~~~~~~

The floorplan script sizes the outline from the first netlist of the frozen
RTL, as for release 1.0, and ``single_port/settings.tcl`` freezes the die
height it gave. The RTL of release 1.6 froze at commit 633a7d5, with 34 spare
clusters, and has not changed since.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells at the floorplan
     - 478,412 um2 (479,909 um2 with 38 spare clusters)
   * - macros, four RM_IHPSG13_1P_512x32_c2_bm_bist of 416.64 x 191.34 um
     - 318,880 um2 (release 1.5: 460,740 um2)
   * - core needed at 52%
     - 1,533,254 um2
   * - die at 3:2 with the 10 um inset, rounded to sites and rows
     - 1,545.06 x 1,030.04 um, 1,591,474 um2 (release 1.5: 1,828,092 um2, 12.9% more)
   * - core
     - 1,524.96 x 1,005.48 um, 1,533,317 um2, 52.00% at the floorplan
   * - final
     - 59.2% with clock tree, repair and spares

Macros
~~~~~~

The data enter on the west edge into the delay channel, cross the middle
through the rotator, filterbank and FFT, and leave from the fraction unit on
the east edge. The banks therefore stand at the west core edge with their pin
edges facing each other across the delay channel, and the tables in the east
corners with their pin edges towards the fraction unit between them. Each
macro's signal pins lie on its master's south edge, which MX turns north.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place (um)
     - Orientation
     - Pins face
   * - u_delay.u_bank_even
     - 10.08, 11.34 (south-west corner)
     - MX
     - north, into the delay channel
   * - u_delay.u_bank_odd
     - 10.08, 362.88 (160.2 um above the even bank)
     - R0
     - south, into the delay channel
   * - u_fraction.u_table_0
     - 1,118.40, 825.48 (north-east corner)
     - R0
     - south, towards the fraction unit
   * - u_fraction.u_table_1
     - 1,118.40, 11.34 (south-east corner)
     - MX
     - north, towards the fraction unit

The delay channel keeps release 1.5's 160 um between the pin edges and is now
416.64 um deep, the banks' width. The frame bus band between the banks and
the tables runs from x = 431 to 1,114 um.

The two routed layouts are drawn below at one scale, 3 um a pixel, with the
cells coloured by unit (``make single-port-images``).

.. list-table:: Release 1.5 (run 29) and release 1.6 (run 31) at one scale
   :header-rows: 1

   * - Release 1.5, 1,655.94 x 1,103.96 um
     - Release 1.6, 1,545.06 x 1,030.04 um
   * - .. image:: images/scale_power.png
     - .. image:: images/scale_1p.png

Pins
~~~~

Every pin keeps its edge and its order along the edge. The pin placer places
each group within its region for the new netlist, and the floorplan script
then deals the group's places out in the order of release 1.5's pins, which
are release 1.0's (``FLOW_PINS_ORDER_DEF``). The frame bus is placed in bit
order by the script, with the north and south pins at matched positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Region (um)
   * - west, above the odd bank
     - 130: clocks, resets, test_mode, scan and the register port
     - y = 568 to 1,010
   * - west, in the delay channel
     - 17: ddc_*
     - y = 215 to 351
   * - east, in the middle
     - 38: chan_*
     - y = 455 to 575
   * - north and south
     - 144 each: fb_in_* and fb_out_*, 1.92 um apart
     - x = 635.52 to 910.08

``make single-port-lef`` compares the abstract with release 1.5's: 473 signal
pins on the same edges in the same order, in an abstract 12.9% smaller.

Grid and spares
~~~~~~~~~~~~~~~

The grid keeps release 1.5's straps: TopMetal1 pairs every 100 um, 25 um off
the core's edge, and Metal5 straps every 26 rows. The narrower core holds 15
pairs instead of 16, and the chip's TopMetal2 straps cross them at 150 feed
points (``signoff/agrigento_chan_1p_supply.toml``), against 181 in the old
outline. The static drop is 0.21% on the worst rail (run 31), against 0.28%
for release 1.5.

The spare grid is derived again for the 200 um reach. A grid of 7 x 6
places at 217.9 x 167.6 um leaves 32 clear of the macros' keep-outs and the
frame bus regions, and two more sit in the delay channel at x = 110 and
310 um, which the grid misses, so the patch instantiates 34 clusters (714
cells). The worst standard cell is 193.5 um from a cluster. Release 1.5's
8 x 6 grid would have placed 40 clusters in this outline, and a 7 x 5 grid
27, which was not tried against the reach.

SRAM clocks and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

All four macros are now the single-port master, whose read the tables
already closed with a clock 0.6 ns early. The banks take the same aim. The
nearest tap of the tree gives 0.89 ns for the banks and 0.72 ns for the
tables at the slow corner on the routed layout, and the bank read closes
at +0.691 ns (release 1.5: +0.326 ns). The single-port macro's clock to
DOUT is 6.38 ns at the slow corner, against 6.56 ns for the two-port one.

Release 1.5's tree (``-no_insertion_delay``, axi_clk built again) is kept
for its power. Its shift-mode port skew was 0.483 ns against 0.5 ns, and run
30 read 0.497 ns at sign-off. The own skew report put the cause in two clock
gates of the source, ``u_regs.u_snap_gate`` (146 registers) and
``u_pfb.u_coef_gate`` (384 registers): the tree builder balances at their
clock pins and builds a tree of four levels behind each, so their 530
registers arrive about 0.45 ns after the mean. ``flow/cts.tcl`` now moves
each gate named in ``clock_gates_early`` up the tree behind a buffer of its
own, on the net that brings its registers' mean arrival nearest the mean of
all, as it does for the SRAM clocks.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run 30
     - Run 31
   * - the two gates' registers, mean arrival at the tree stage
     - 2.045 and 1.939 ns, registers at 1.170 ns
     - 1.393 and 1.338 ns
   * - core_clk spread over all registers (own report)
     - 0.818 ns
     - 0.651 ns
   * - port skew, func mode (own report)
     - 0.329 ns
     - 0.259 ns
   * - port skew, shift mode (own report; sign-off)
     - 0.483 ns; 0.497 ns
     - 0.388 ns; 0.406 ns
   * - clock power at sign-off
     - 7.190 mW
     - 7.220 mW

Sign-off's port skew now keeps 0.094 ns from the 0.5 ns bound in shift
mode, the worse of the two.

Power
~~~~~

``make single-port-predict`` scores the banks in sign-off's terms from the
workload's activity on the patched sources and the kit's Liberty alone, with
no layout. It ran while the first layout was signed off and takes no figure from it: MEN
on in 25.28% of cycles, REN and WEN each in 12.64%, so 2.465 pJ a cycle on
each bank's clock pin against 1.347 pJ for release 1.5's two ports.

.. list-table::
   :header-rows: 1

   * - Delay banks, typical corner, workload
     - Release 1.5
     - Release 1.6, predicted
     - Release 1.6, sign-off (run 31)
   * - each bank
     - 0.237 mW
     - 0.374 mW
     - 0.374 mW
   * - both banks
     - 0.474 mW
     - 0.748 mW
     - 0.748 mW
   * - all four macros
     - 5.668 mW
     -
     - 5.942 mW

The banks take 0.274 mW more than in release 1.5, less than the plan's
0.31 mW, since each bank's data pins now change only with its own words.
At the pin states the banks spend 499 nJ each over the workload in both
releases: the rise is in how sign-off scores the enables, not in the
accesses. The block draws 41.77 mW (run 31) against the goal of 42.5 mW.
The recovery stage changed no cell on run 31: the repair step resized cells
and then took them all back, with the route's setup slack of 0.181 ns at the
flow's parasitics under its 0.2 ns margin. On run 30 it kept 868 resized
cells, and that run drew 41.66 mW, 0.11 mW less, without the buffers of the
two moved gates.

Release 1.7: memory self-test in release 1.6's slot
---------------------------------------------------

Release 1.7 is release 1.6 with the memory self-test of the specification
(Memory self-test), synthesized and laid out again in release 1.6's outline.
Its sources are release 1.6's with ``mbist/mbist.patch`` applied to a copy
after the 1.1, 1.3, 1.4, 1.5 and 1.6 patches (``make mbist-src``). The layout
runs release 1.6's flow with ``mbist/settings.tcl`` last into
``build/agrigento_chan_mbist`` and takes every pin from release 1.6's
floorplan. Releases 1.0 to 1.6 rebuild byte for byte with the changed
scripts (record 033).

Structure
~~~~~~~~~

The sequencer ``u_mbist`` holds the March state (element, operation,
address and background, 15 flip-flops), the status and the first failure
(28), and a two-stage delay line that carries each read's expected bit,
address, element and background to the cycle of its compare (32). Its
registers sit behind one clock gate that opens at a start and closes at
done. The state registers drive the macros' pins through the test arm of
each wrapper's input multiplexers: the banks' read and write enables, address
and data, and the tables' enables, write, address, data and mask. The access
goes out in the cycle after the state, and the macros' A_CLK keeps its
advance.

A test read loads the function's capture registers, the banks' word
registers (whose load enable also takes the test read) and the tables'
phasor registers (which load every cycle). The compares are combinational,
next to those registers: one for the two banks, whose word registers sit
together in the delay channel, with one encoder for the first failing word,
and one beside each table's phasor register. Each gives a mismatch bit per
macro, the lowest failing bit and a multi-bit flag, which the sequencer
registers in the next cycle. The compares hold no register of their own, so
no clock gate applies to them. They switch with the capture registers while
the function runs, which the power figures below include.

The test takes 10,240 access cycles, one cycle from the start to the first
access and two from the last read to its result, so done rises 10,243 cycles
after the start is performed.

Area and floorplan
~~~~~~~~~~~~~~~~~~

The plan's collars did not fit (review row B2), so the test works from the
function's registers. One compare for each table, in place of one for both,
costs about 840 um2 more and took the table read from +0.08 ns to +0.22 ns at
the flow's parasitics, since the shared encoder had drawn both phasor
registers towards the middle of the east side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - synthesis: cells, registers
     - 30,929, 4,475
     - 32,004, 4,550
   * - synthesis: area with macros
     - 797,158 um2
     - 810,792 um2 (13,634 um2 added, budget 15,000 um2)
   * - utilization at the floorplan
     - 52.00%
     - 52.89%
   * - placed cells, standard-cell area
     - 36,129, 589,477 um2
     - 37,546, 602,667 um2
   * - utilization, final
     - 59.2%
     - 60.1%

The floorplan check holds 52% within one point. Outline, macro places and
orientations, pins, grid, feed points and spare grid are release 1.6's, and
sign-off's frozen check and ``make mbist-lef`` confirm the ports, pin shapes
and outline against release 1.6's final layout and abstract. In the picture
below the sequencer (blue) sits between the register file and the
filterbank, the bank compare in the delay channel beside the word registers,
and the table compares beside the phasor registers.

.. image:: images/layout_mbist.png
   :width: 700

Timing and closure
~~~~~~~~~~~~~~~~~~

The test's access leaves the sequencer's registers and reaches the tables'
pins, about 900 um away, through the arms' multiplexers with the SRAM clock
0.73 ns early. The compare path runs from the capture registers through the
XOR and encoder trees to the sequencer's result registers.

The first routed layout kept the FFT's twiddle multipliers at +0.10 ns at
the flow's parasitics, under the power recovery's floor of 0.15 ns, and the
recovery stage stopped. ``flow/recover.tcl`` now repairs setup on the routed
parasitics before the recovery when a release sets ``recover_setup_repair``,
which only ``mbist/settings.tcl`` does (0.2 ns). The repair and the recovery
together resized 638 cells and routed 1,176 nets again, to +0.204 ns.

.. list-table::
   :header-rows: 1

   * - Path, slow corner (own report at the flow's parasitics unless stated)
     - Release 1.6
     - Release 1.7
   * - core_clk setup at sign-off
     - +0.229 ns
     - +0.267 ns
   * - shift-mode setup at sign-off
     - +1.214 ns
     - +0.953 ns
   * - hold at sign-off (fast corner)
     - +0.104 ns
     - +0.111 ns
   * - model loop
     - +0.682 ns
     - +0.518 ns
   * - bank read into the word registers
     - +0.691 ns
     - +0.551 ns
   * - table read into the phasor registers
     - +0.181 ns
     - +0.218 ns
   * - self-test access, sequencer to the macros' pins
     - none
     - +1.244 ns (u_mbist.stepping_q to the odd bank)
   * - self-test compare, capture registers to the result
     - none
     - +0.882 ns (u_fraction.phasor[1] to u_mbist.bit_q)
   * - SRAM clock advance, banks and tables
     - 0.89 and 0.72 ns
     - 0.78 and 0.73 ns
   * - port skew at sign-off (shift mode); own report in func mode
     - 0.406 ns; 0.259 ns
     - 0.377 ns; 0.236 ns
   * - clock skew at sign-off, clock-pin slew
     - 0.667 ns, 71 ps
     - 0.619 ns, 80 ps

The SRAM clocks take release 1.6's aim of 0.6 ns early, and the tree builds
each release's taps again, so the banks' advance came out 0.11 ns smaller.

Power
~~~~~

``make mbist-predict`` ran the workload on the synthesized netlists of both
releases, with no layout, and predicted +0.032 mW for the self-test idle
(tests/power/README.rst). Sign-off measured +0.258 mW. The breakdown by unit
(``make mbist-breakdown``) puts 0.090 mW in the sequencer and compares, 0.072
mW in the delay buffer and 0.040 mW in the fraction unit, where the arms'
multiplexers and the compares' inputs load the function's nets, and 0.037
mW in the clock tree. The rest moves by up to 0.07 mW a unit in both
directions with the new placement. The prediction counts pin capacitance
alone, so the compares' and arms' wires, which switch with the function, are
the main part it leaves out.

.. list-table::
   :header-rows: 1

   * - Typical corner, workload (352,960.631 ns)
     - Release 1.6 (run 31)
     - Release 1.7 (run 34)
   * - clock network
     - 7.220 mW
     - 7.257 mW
   * - sequential
     - 20.556 mW
     - 20.551 mW
   * - combinational
     - 8.049 mW
     - 8.276 mW
   * - macros
     - 5.942 mW
     - 5.942 mW
   * - total
     - 41.768 mW
     - 42.026 mW (goal at most 42.5 mW)

.. image:: images/power_density_mbist.png
   :width: 700

Release 1.8: data-retention pause in metal
------------------------------------------

Release 1.8 adds the self-test's data-retention pause (:doc:`specification`)
to release 1.7's routed layout in metal alone. Every cell of release 1.7,
fill, decap and ties included, keeps its master and place, and only signal
wires and vias on Metal1 to Metal5 change. The change is one scripted stage
on release 1.7's final database (``flow/retention.tcl``), the scratch route
of release 1.4 for the nets it touches (``flow/metal_route.tcl``), and
release 1.7's finish step, GDS and views in
``build/agrigento_chan_retention``. Its sources are release 1.7's with
``retention/retention.patch`` applied to a copy (``make retention-src``).
Releases 1.0 to 1.7 rebuild byte for byte (record 036).

Objects
~~~~~~~

``flow/retention_query.py`` reads release 1.7's final netlist and finds each
net that the change joins by its function, with the cone evaluation of
release 1.4's query. It takes only nets that release 1.7's synthesized
netlist also holds, so that the edits can be replayed there, and it stops
with an error when an object is missing.

.. list-table:: Objects found in release 1.7's final netlist (``build/agrigento_chan_retention/metal/query.log``)
   :header-rows: 1

   * - Object
     - Found as
     - Net
   * - stepping register, its D, element and background bits
     - ``u_mbist.stepping_q``, ``u_mbist.element_q[2:0]``, ``u_mbist.background_q`` and the D net of ``element_q[0]``
     - ``u_mbist.stepping_q``, ``_15590_``, ``_14504_``
   * - element 2 or above
     - a net whose function is element_q[1] OR element_q[2], with room under the fanout limit, since element_q[1] drives eight loads
     - ``_00809_``
   * - start strobe
     - the net S in busy's D cone for which D equals NOT S OR (busy AND NOT last)
     - ``_01779_`` (low active)
   * - MBIST_CTRL write decode
     - three product terms whose literals together are the access, the write and address 0x80
     - ``_00672_``, ``_00687_``, ``_01564_``
   * - MBIST_STATUS read decode
     - a product term of address 0x84
     - ``_01670_``
   * - write data bits 0 to 2, byte strobe 0, table_wait_q, response bit 2
     - their registers' Q, and D of ``u_regs.rsp_rdata_q[2]``
     - ``_13048_`` at the response register

Stepping gate and hold
~~~~~~~~~~~~~~~~~~~~~~

Release 1.7's synthesis merged the stepping register's condition into the
next-state gates of the address, element, operation and background
registers, and repair put inverter pairs and buffers between the register
and its loads, so there is no enable net to gate. The stage moves every load
of ``u_mbist.stepping_q`` behind one gate, stepping AND NOT paused
(``pause_step``). The next-state logic then sees no step while paused, so
every stepping register holds, and the test arm select and both strobes,
which all derive from the same register, drop together (T1). The register
itself keeps its value with an OR at its D, D OR (stepping AND paused). The
patched RTL writes the same function: ``step = stepping_q & !paused``
replaces ``stepping_q`` everywhere but in the register's own hold. One moved
load carried the scan data to ``u_mbist.address_q[8]`` through two
inverters; that SCD pin goes back on the register's output.

``make retention-idle`` (``flow/retention_idle.py``) then finds, on the final
netlist, every macro input pin (MEN, REN, WEN, address, data and mask) and
every register D and clock-gate enable that the stepping register reaches,
and evaluates each with paused set, once with stepping high and once low. All
258 endpoints (240 macro pin bits and 18 register D pins, the capture
registers and the compare pipeline's read flag among them) take the same
value, which is the function's. Release 1.7's netlist fails the same check
on 255 of them.

Spares
~~~~~~

.. list-table:: Spare cells used (``build/agrigento_chan_retention/metal/spares_used.tsv``)
   :header-rows: 1

   * - Cluster
     - Cells
     - Function
   * - 11, at (534, 593) um, 19 um from the sequencer's stepping registers
     - u_ff_0, u_mux; u_ff_1, u_aoi, u_nor_2
     - pause request, loaded on the start; paused, set on entry, held until a resume, cleared by a start
   * - 11
     - u_xor, u_nor_0, u_nand_0, u_inv_0, u_nand_1, u_nor_1
     - pause entry: element_q[0]'s D against its Q marks the step out of element 0 or 1, on the solid background, with the request set
   * - 11
     - u_inv_1, u_oai, u_buf
     - stepping gate and its drive to the sequencer and the arms
   * - 11, 99 um from the decodes' drivers
     - u_nand_2
     - resume: access, write and the upper address bits
   * - 10, at (534, 427) um, 148 um from the stepping register
     - u_aoi, u_inv_0, u_inv_1
     - the stepping register's hold, and the start strobe's inverse
   * - 5, at (341, 597) um, 77 um from the status decode and the response register's midpoint
     - u_nand_2, u_nor_2, u_aoi, u_oai, u_inv_1, u_buf
     - resume: the rest of the address, byte strobe 0, data bit 2 set and bit 0 clear, driven to cluster 11
   * - 5
     - u_nand_0, u_nor_0, u_nor_1, u_inv_0
     - paused into bit 2 of the response register's D, outside a table read

Three gates keep an input on their cluster's tie cells as a constant (both
O21AI with B1 high, which makes them NOR2s, and one A21OI with B1 low, a
NAND2), and the used list declares them (``B1=1``), which the spare report
checks. Cluster 11 has no inverter left for the entry, so its last inverter
is a NOR2 with both inputs on one net. 28 spare cells are used, and 516
others are checked as still tied.

The first layout joined all three resume decodes in cluster 5, and its
235 um branch slowed ``_00687_``, a NOR4 of drive 1 on the register file's
read path, past the crossing bound by 0.028 ns (record 036). The first two
decodes are now joined in cluster 11, beside their drivers. Before it taps
any net, the stage takes a buffered copy if the net already drives eight
loads.

Both flip-flops take the sequencer's gated clock (``clknet_leaf_7__00132_``,
7 loads with them), the sequencer's reset branch ``net3320`` (8 loads) and
scan_en leaves with room. They join chain 4 between
``u_mbist.address_d[1][3]`` and ``u_mbist.address_d[0][5]``, on the same
leaf, paused first, which makes chain 4 two registers longer. The version
goes from 0x07 to 0x08: ID bits 8 to 10 move to their tie-low cells and bit
11 to its tie-high cell.

Route
~~~~~

The stage removes the wires of the 70 nets whose pins changed, and the
scratch route holds every other net as special wiring. Fifteen nets with
wire or via over a touched spare pin on Metal1 or Metal2 are routed again
too, three of them nets of the sequencer's clock tree (``_00132_``,
``clknet_2_1__f__00132_`` and ``clknet_leaf_6__00132_``) and one a model
loop net (``u_model.p[53]``). The 85 nets are spliced back and the layout
finished as release 1.7's was. Sign-off's frozen check counts 84 rerouted
nets and no cell added, removed, moved or resized, and the wire grew by
4,515 um to 1,818,325 um.

A layer-by-layer XOR of release 1.7's and release 1.8's GDS (``make
retention-xor``, ``build/agrigento_chan_retention/views/mask_layers.tsv``)
shows 8 changed mask layers: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4
and Metal5. Every base layer and Metal1 is unchanged, and the check fails on
any other layer.

Closure
~~~~~~~

The second layout (record 036) closed timing with no repair.

.. list-table:: Release 1.8 against release 1.7 (runs 34 and 38, sign-off's figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - setup, func, slow corner
     - +0.267 ns
     - +0.258 ns
   * - setup, shift, slow corner
     - +0.953 ns
     - +0.564 ns (req_addr[11] to rsp_rdata_q[2], the crossing bound)
   * - hold, worst (fast corner)
     - +0.111 ns
     - +0.111 ns
   * - model loop, flow parasitics
     - +0.518 ns
     - +0.500 ns
   * - bank read and table read, flow parasitics
     - +0.551 ns, +0.218 ns
     - +0.551 ns, +0.218 ns
   * - self-test access, flow parasitics
     - +1.244 ns
     - +0.721 ns (through the stepping gate)
   * - self-test compare, flow parasitics
     - +0.882 ns
     - +0.883 ns
   * - worst path through a touched net, flow parasitics
     - not applicable
     - setup +0.406 ns, hold +0.179 ns (``make retention-paths``)
   * - clock skew, port skew (shift mode), clock-pin slew
     - 0.619 ns, 0.377 ns, 80 ps
     - 0.623 ns, 0.381 ns, 80 ps
   * - power at the workload, typical
     - 42.026 mW
     - 42.031 mW
   * - power and static drop during a self-test, typical
     - not measured
     - 37.06 mW, 0.26% (record 038)
   * - static drop at the workload
     - 0.29%
     - 0.29%

Two figures moved. The test's access now passes the stepping gate's
inverter, O21AI and buffer ahead of release 1.7's path, 0.52 ns more, and
keeps 0.72 ns. The shift mode's worst path is now the read of MBIST_STATUS
through the read-back into response bit 2, whose D net travels 312 um from
cluster 5 to the register, at +0.564 ns against the 7.143 ns crossing bound
that both modes keep; func mode's worst path is release 1.7's.

.. image:: images/layout_retention.png
   :width: 700

The picture shows release 1.8's routed layout by unit, with the used spares
(+) and the 85 rerouted nets drawn over it (``make retention-images``).

Release 1.9: snapshot and core reset mended, laid out again
-----------------------------------------------------------

Release 1.9 is release 1.8 with three faults mended (review rows V1 to V3),
synthesized and laid out again in the slot of releases 1.6 to 1.8. Its
sources are release 1.8's with ``reset/reset.patch`` applied after the 1.1 to
1.8 patches (``make reset-src``), and its constraints are those in
``reset/``. The layout runs release 1.7's flow with ``reset/settings.tcl``
last into ``build/agrigento_chan_reset`` and takes every pin from release
1.7's floorplan. Release 1.8's metal stage is not needed and is not run.

Changes
~~~~~~~

* The snapshot selects an armed segment's D0 and P0 only while RUNNING, so a
  snapshot outside RUNNING gives the held terms.
* The core reset synchronizer takes core_rst_n as data on both edges. Its
  output falls just after the second rising edge that samples core_rst_n low,
  so every core register enters reset just after an edge. The functional
  constraints bound core_rst_n into the first stage's D by one core period,
  as they bound it into its clear before, and the crossing check lists it as
  a synchronizer input. axi_rst_n still clears the bridge asynchronously.
* Each SRAM wrapper gates A_MEN with the synchronized reset. The cleared
  registers reach A_WEN, A_REN and A_ADDR through their clear arcs up to
  2.3 ns after the next edge at the slow corner (first layout), which no
  constraint times; the gate holds A_MEN low from that edge on a timed path,
  and the macro does not check its other pins while A_MEN is low.
* Spare flip-flops whose clock is not tied (the two of cluster 11 that hold
  the pause) join the scan chains at stitching, as release 1.8's metal stage
  joined them.

Closure
~~~~~~~

The first layout, without the A_MEN gate, met timing at the flow's
parasitics (+0.187 ns), but ``make reset-timing`` with the clear arcs on
found 39 of the 48 SRAM enable, write and address pins late by up to
2.31 ns (u_fraction.u_table_1's A_MEN, reached through the acknowledge
register ``u_regs.ack_q`` 3.4 ns down the reset tree). With the gate the
power recovery stopped at +0.115 ns, under its floor of 0.15 ns, on the
table read, whose macro clock landed 0.23 ns ahead of the phasor registers
against the 0.6 ns planned. ``reset/settings.tcl`` clocks the single-port
macros 0.8 ns early, as the two-port banks were, and the layout closed at
+0.180 ns with the table read at +0.209 ns (record 041).
The first sign-off (run 42) missed the power goal by 0.071 mW. Against
release 1.7 the clock network took 0.40 mW more, since the tree builder had
made core_clk's tree of buffers with 105 ps at the registers where release
1.7's was mostly small inverters with 124 ps. ``reset/settings.tcl`` adds a
load ratio of 0.7 to the tree's options, which raises its slew aim by a
sixth within the 150 ps clock-pin limit. The largest slew at a register came
to 124 ps and the clock network to 7.17 mW (run 43).

.. list-table:: Release 1.9 against release 1.7 (sign-off's figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.7 (run 34)
     - Release 1.9 (run 44)
   * - synthesis: cells, registers
     - 32,004, 4,550
     - 32,244, 4,550
   * - placed cells, standard-cell area
     - 37,546, 602,667 um2
     - 37,532, 602,770 um2
   * - setup, func, slow corner
     - +0.267 ns
     - +0.245 ns (the table read)
   * - setup, shift, slow corner
     - +0.953 ns
     - +1.038 ns
   * - hold, worst (fast corner)
     - +0.111 ns
     - +0.107 ns
   * - model loop, flow parasitics
     - +0.518 ns
     - +0.368 ns (u_model.d2[47] to u_model.d[91])
   * - bank read and table read, flow parasitics
     - +0.551 ns, +0.218 ns
     - +0.733 ns, +0.204 ns
   * - SRAM clock advance, banks and tables (own report, slow corner)
     - 0.78 and 0.73 ns
     - 0.79 and 0.60 ns
   * - core reset into A_MEN and chan_* D, slow corner, flow parasitics
     - not reached as data
     - setup +2.565 and +1.203 ns, hold +2.463 and +2.216 ns (``make reset-timing``)
   * - clock skew, port skew (shift mode), clock-pin slew
     - 0.619 ns, 0.377 ns, 80 ps
     - 0.671 ns, 0.393 ns, 81 ps
   * - power at the workload, typical
     - 42.026 mW
     - 41.897 mW (goal at most 42.5 mW)
   * - static drop at the workload
     - 0.29%
     - 0.24%

.. image:: images/layout_reset.png
   :width: 700

The picture shows release 1.9's routed layout by unit (``make
reset-images``), from the breakdown of its sign-off run.

Earlier releases
----------------

.. list-table:: Targets and results of releases 1.0 to 1.8 (release 1.0: run 11, repeated by runs 16, 17 and 20; release 1.1: run 17, repeated by run 20; release 1.2: run 19, repeated by run 20; release 1.3: runs 21 and 22, repeated by run 23; release 1.4: run 25, repeated by run 26; release 1.5: runs 27 and 28, repeated by run 29; release 1.6: run 31, repeated by runs 32 and 35; release 1.7: run 34, repeated by runs 35 and 40; release 1.8: run 38, repeated by run 40; bank read: make bank-read-check on each release's routed layout)
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - core_clk setup, slow corner, func
     - 8.695 ns, 0.26 ns uncertainty, 5% OCV
     - WNS +1.462 ns, TNS 0
     - WNS +1.462 ns, TNS 0
     - 7.143 ns: WNS +0.374 ns (bank read), TNS 0
     - 7.143 ns: WNS +0.390 ns (bank read), TNS 0
     - 7.143 ns: WNS +0.390 ns (bank read), TNS 0
     - WNS +0.262 ns, TNS 0
     - WNS +0.229 ns, TNS 0
     - WNS +0.267 ns, TNS 0
     - WNS +0.258 ns, TNS 0
   * - setup, shift mode, slow corner
     - 40 ns
     - WNS +2.098 ns, TNS 0
     - WNS +1.617 ns, TNS 0
     - WNS +1.230 ns, TNS 0
     - WNS +1.058 ns, TNS 0
     - WNS +1.054 ns, TNS 0
     - WNS +0.972 ns, TNS 0
     - WNS +1.214 ns, TNS 0
     - WNS +0.953 ns, TNS 0
     - WNS +0.564 ns, TNS 0
   * - hold, slow and fast corners, both modes
     - 0.05 ns uncertainty
     - worst +0.105 ns (fast corner)
     - worst +0.108 ns (fast corner)
     - worst +0.085 ns (fast corner)
     - worst +0.104 ns (fast corner)
     - worst +0.102 ns (fast corner)
     - worst +0.091 ns (fast corner)
     - worst +0.104 ns (fast corner)
     - worst +0.111 ns (fast corner)
     - worst +0.111 ns (fast corner)
   * - model loop, routed, slow corner, no exception
     - positive slack; 1.1 at least +1.700 ns
     - +1.750 ns, u_model.p1[0] to u_model.p[79]
     - +1.750 ns, the same path
     - +0.963 ns, u_model.d1[1] to u_model.d1[71]
     - +1.107 ns, u_model.p1[3] to u_model.p[79]
     - +1.091 ns, u_model.p1[3] to u_model.p[79]
     - +0.586 ns, u_model.p1[1] to u_model.p1[71] (flow's parasitics)
     - +0.682 ns, u_model.p1[0] to u_model.p[79] (flow's parasitics)
     - +0.518 ns (flow's parasitics)
     - +0.500 ns (flow's parasitics)
   * - SRAM bank read, routed, slow corner
     - positive slack
     - +1.724 ns
     - +1.726 ns
     - +0.344 ns (flow parasitics), +0.374 ns at sign-off
     - +0.353 ns (flow parasitics), +0.390 ns at sign-off
     - +0.354 ns (flow parasitics), +0.390 ns at sign-off
     - +0.326 ns (flow's parasitics)
     - +0.691 ns (flow's parasitics)
     - +0.551 ns, table read +0.218 ns (flow's parasitics)
     - +0.551 ns, table read +0.218 ns (flow's parasitics)
   * - sustained run
     - segment swaps, input-valid gaps, output, delay and phase bit-exact
     - a run start and 5 swaps, 15 gaps, 24,976 beats and 10 snapshots bit-exact
     - the same, with CLIP_COUNT read at 7 pauses against the model
     - as 1.1, with core_clk at 7.143 ns and axi_clk at 17.391 ns
     - as 1.2, with the version 0x03
     - as 1.3, with the version 0x04 and mute toggled outside the gap-free window
     - as release 1.4, with the version 0x05
     - as release 1.5, with the version 0x06
     - as release 1.6, with the version 0x07, and after a self-test in the segments run
     - as release 1.7, with the version 0x08
   * - throughput
     - 2.0 channel samples per cycle
     - 2.000 over the workload's gap-free window
     - 2.000
     - 2.000
     - 2.000
     - 2.000, mute at 0 over the window
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - frame bus latency
     - exactly two core_clk cycles
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
     - two, checked in every bench run
   * - placed cells
     - about 32,000
     - 33,028 after placement; 34,516 with clock tree and repair
     - 34,697
     - 33,386 after placement; 35,231 with clock tree and repair
     - 34,161 after placement; 35,841 with clock tree and repair, spares included
     - 35,841, release 1.3's cells, none added
     - 36,071 with clock tree and repair, spares included
     - 36,129 with clock tree and repair, spares included
     - 37,546 with clock tree and repair, spares included
     - release 1.7's 37,546; none added, removed, moved or resized
   * - ECO size (1.1)
     - at most 400 cells added, none moved
     - not applicable
     - 181 added, 0 moved, resized or removed; 317 fill and decap cells replaced
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - none
     - none
   * - outline
     - 3:2, 52% starting utilization, frozen at RTL freeze
     - 1,655.94 x 1,103.96 um, 52.0% at the floorplan, 57.9% final
     - unchanged, 58.1% final
     - unchanged, with release 1.1's pins; 52.1% at the floorplan, 58.2% final
     - unchanged, with release 1.2's pins; 52.8% at the floorplan, 58.9% final
     - unchanged, release 1.3's layout; 58.9% final
     - unchanged, with release 1.2's pins; 52.96% at the floorplan, 59.1% final
     - 1,545.06 x 1,030.04 um (1.6: at most 1,620,000 um2), release 1.5's pin order; 52.00% at the floorplan, 59.2% final
     - release 1.6's 1,545.06 x 1,030.04 um (at most 1,591,500 um2), pins and shapes; 52.89% at the floorplan, 60.1% final
     - release 1.7's outline, pins and shapes; 60.1% final
   * - static IR drop per rail
     - 3%
     - 0.15% VDD, 0.16% VSS, fed at the chip's TopMetal2 crossings
     - 0.16% worst rail, fed alike
     - 0.30% VDD, 0.17% VSS, fed alike
     - 0.25% VDD, 0.16% VSS, fed alike
     - 0.25% VDD, 0.16% VSS, fed alike
     - 0.28% worst rail, fed alike
     - 0.21% worst rail, fed at the crossings of the smaller outline
     - 0.29% worst rail, at release 1.6's feed points
     - 0.29% worst rail, at release 1.6's feed points
   * - clock skew, port skew, clock-pin slew
     - port skew 500 ps with macros, slew 150 ps
     - 137 ps, 80 ps, 90 ps
     - 143 ps, 85 ps, 91 ps
     - 215 ps, 132 ps, 83 ps
     - 119 ps (own report, slow corner), 81 ps, 83 ps
     - 220 ps (own report, slow corner), 177 ps (shift mode; 58 ps in func mode), 83 ps
     - 815 ps (own report, slow corner, gated registers later), 483 ps (shift mode), 76 ps
     - 667 ps (sign-off), 406 ps (shift mode), 71 ps
     - 619 ps (sign-off), 377 ps (shift mode), 80 ps
     - 623 ps (sign-off), 381 ps (shift mode), 80 ps
   * - DRC, LVS, antennas
     - none
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 99.2%; 28 of 30 and 19 of 20
     - 100% and 99.3%; 28 of 30 and 19 of 20; 8 of 9 count bugs
     - 100% and 99.3%; 28 of 30 and 19 of 20
     - as 1.2 (sign-off's coverage check passed); 28 of 30 and 19 of 20
     - 100% and 99.3%; 28 of 30 and 19 of 20; 6 of 6 mute bugs
     - 99.7% and 99.0%; 96.7% and 95%; 9 of 9 mute and memory bugs
     - 99.7% and 99.0%; 96.7% and 90%; 15 of 15 deliberate bugs
     - 98.6% and 98.4%; 93.3% and 90%; 7 of 7 self-test bugs in the fault run, 14 of 14 bank bugs
     - 98.6% and 98.4%; 93.3% and 95%; 10 of 10 pause bugs and 7 of 7 self-test bugs in the fault runs
   * - equivalence
     - netlist equal to the RTL
     - proved by sign-off
     - sign-off: 28 registers undecided (open); proved by the flow's checker
     - proved by sign-off
     - proved by sign-off
     - sign-off: 26 registers undecided (open); proved by the flow's checker
     - proved by sign-off
     - proved by sign-off
     - proved by sign-off
     - proved by sign-off, against the replayed reference netlist and the patched RTL
   * - scan
     - every register on a chain
     - 8 chains of 539 and 538, one lockup latch, shift passes through all
     - chains 2 and 5 at 541 and 555, the others as 1.0; shift passes through all
     - 8 chains of 542 and 541, one lockup latch, shift passes through all
     - 8 chains of 542 and 541, one lockup latch, spare flops tied off; shift passes through all
     - 8 chains of 542 and 541, the two used spare flops on chains 4 and 5, one lockup latch; shift passes through all
     - 8 chains of 544 and 543, one lockup latch, spare flops tied off; shift passes through all
     - 8 chains of 551 and 550, one lockup latch, spare flops tied off; shift passes through all
     - 8 chains of 561 and 560, one lockup latch, spare flops tied off; shift passes through all
     - 8 chains of 562 and 560, one lockup latch, the two used spare flops on chain 4; shift passes through all
   * - hand-off views read back
     - the block's own port timing
     - every port within 14 ps at both corners, the resets under the chip's bound
     - every port within 14 ps at both corners; abstract equal to 1.0's apart from obstructions
     - every port within 21 ps at both corners; abstract equal to 1.1's apart from obstructions and the pins' antenna figures
     - every port within 17 ps at both corners; abstract equal to 1.2's apart from obstructions and the pins' antenna figures
     - every port within 17 ps at both corners; abstract equal to 1.3's apart from obstructions
     - every port within 22 ps at both corners; abstract equal to release 1.4's by pin name apart from obstructions and antenna figures
     - every port within 12.3 ps at both corners; abstract 12.9% smaller with release 1.5's pins on the same edges in the same order
     - every port within 17.2 ps at both corners; abstract with release 1.6's size and pin shapes
     - every port within 17.2 ps at both corners; abstract with release 1.7's size and pin shapes
   * - power, workload at the typical corner
     - none
     - 39.1 mW
     - 39.0 mW
     - 47.0 mW
     - 47.3 mW
     - 47.2 mW
     - 41.682 mW over 352,960.631 ns (14,712 nJ), against 47.244 mW for release 1.4
     - 41.768 mW over 352,960.631 ns (14,742 nJ), against 41.682 mW for release 1.5
     - 42.026 mW over 352,960.631 ns (14,834 nJ), with the self-test idle, against 41.768 mW for release 1.6
     - 42.031 mW over 352,960.631 ns, with the self-test idle; 37.06 mW and 0.26% drop during an unpaused self-test (record 038)
   * - metal change (1.4)
     - no cell added, moved or resized; signal wires and vias only
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 added, moved, resized or removed; 89 nets rerouted
     - not applicable, a new layout
     - not applicable
     - none
     - the pause (1.8): 98 edits with 28 spare cells on release 1.7's layout, 85 nets routed again
   * - changed mask layers (1.4)
     - Metal1 to Metal5 and their vias at most
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - every layer, a new layout
     - not applicable
     - not applicable
     - 8: Via1 to Metal5 (1.8)
   * - spare cells
     - about 33 clusters within about 200 um of every cell (plan)
     - none
     - none
     - none
     - 38 clusters, 798 cells; worst distance 191.1 um
     - 17 of 798 cells used, in clusters 15, 16, 22, 28, 33, 36 and 37; the rest tied, worst distance 191.1 um
     - 38 clusters, 798 cells, every one tied
     - 34 clusters on the new grid, 714 cells, every one tied, every cell within 193.5 um
     - release 1.6's 34 clusters, every one tied
     - 28 cells of clusters 5, 10 and 11 used, 516 others tied
   * - ID version
     - a value of its own for each release
     - 0x01
     - 0x02
     - 0x02
     - 0x03, from eight revision pairs set in metal
     - 0x04, three revision bits rewired in metal
     - 0x05
     - 0x06
     - 0x07
     - 0x08
   * - memory self-test (1.7)
     - March C- on the four macros at speed, started and read on the register port, the first failure reported
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - 10,243 core cycles (73.16 us at 140 MHz); 37 fault cases agree with the predictor, 7 of 7 deliberate bugs caught
     - as release 1.7, and with pauses done at the second resume plus 8,707 cycles; 10,240 accesses a macro, none while paused
   * - data-retention pause (1.8)
     - two pauses on the solid background, every cell at 0 and then at 1, for as long as the test program chooses
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - retention faults found in element 1 or 2 with pauses longer than their time, missed without pauses; 60 fault-run cases agree with the predictor

Building the releases
~~~~~~~~~~~~~~~~~~~~~

``make eco`` applies ``eco/clip_count.patch`` to a copy of the sources,
synthesizes it, runs the ECO on release 1.0's final database and finishes it,
and ``make eco-gds eco-views`` write its GDS and views into
``build/agrigento_chan_eco``. Its own sign-off configuration
(``signoff/agrigento_chan_eco.toml``) runs next, and ``make eco-checks`` runs
release 1.0's own scripts on the ECO's files, the comparison of the two
abstracts, the deliberate bugs in the count (``make eco-mutants``) and the
equivalence proof of the ECO's netlist (``make eco-equiv``). CI also runs the
ECO configuration's lock, design and bench checks and the count bugs.

Release 1.2 comes next. ``make grade-src`` applies the 1.1 patch to another
copy and puts the grade's constraints in it, ``make grade-synth`` synthesizes
it at 7.143 ns, and ``make grade-gds grade-views`` run release 1.0's flow with
``grade/settings.tcl`` into ``build/agrigento_chan_140``, taking every pin
from release 1.0's floorplan. Its sign-off configuration
(``signoff/agrigento_chan_140.toml``) runs next, and ``make grade-checks`` runs
release 1.0's own scripts on the grade's files: the scan shift, the four-state
check on the final netlist, the skew report, the model loop, the bank read
report (``make bank-read-check``), the floorplan check, the crossing premises
on the patched sources at 7.143 ns, the views' read-back, the excepted
endpoints and the comparison of the abstract with release 1.0's, whose
outline and pins release 1.1 kept (``make grade-lef``). That comparison leaves out the pins' antenna figures,
which a new layout changes, and counts them instead. The bench at other TAPS
lengths is not run on the grade, since it checks release 1.0's RTL at other
filter lengths and the grade changes no RTL. Up to release 1.2, CI ran the
grade's lock, design, bench, coverage and mutant checks, its flow through
stitching with the early sign-off and the equivalence of its stitched
netlist (``make grade-early grade-equiv``). With release 1.3's part added,
CI took 22.6 minutes, so the grade's part moved to ``make signoff``, which
runs all of it and more.

Release 1.3 follows. ``make spare-src`` applies the 1.1 patch and
``spare/spare_revision.patch`` to a third copy, ``make spare-synth``
synthesizes it at 7.143 ns, and ``make spare-gds spare-views`` run the
grade's flow with ``spare/settings.tcl`` into ``build/agrigento_chan_spare``,
placing the spare clusters at the floorplan and the revision pairs after
global placement. Its sign-off configuration
(``signoff/agrigento_chan_spare.toml``) runs next, and ``make spare-checks``
runs the grade's list of own scripts on its files, the spare report and
distance check (``make spare-check``) and the comparison of its abstract with
release 1.2's (``make spare-lef``). ``make spare-bad-inputs`` runs the spare
check on broken copies of the layout, and ``make spare-resynth`` compares
1.3's netlist with a resynthesis at another version. CI runs release 1.3's
lock, design, bench, coverage and mutant checks, its flow through stitching
with the early sign-off, and the equivalence of its stitched netlist with the
patched sources (``make spare-early spare-equiv``).

Release 1.4 comes last. ``make metal-src`` applies ``eco/output_mute.patch``
on top of release 1.3's patches to a fourth copy, and ``make metal-synth``
synthesizes it for sign-off's comparison; the layout takes none of its
cells. ``make metal`` finds the objects of the change in release 1.3's final
netlist by their function (``flow/metal_query.py``), wires the spares and
revision cells on release 1.3's final database (``flow/metal.tcl``), routes
the touched nets in a session that holds every other wire
(``flow/metal_route.tcl``), and finishes the layout in
``build/agrigento_chan_metal``. ``make metal-gds metal-views`` write its GDS
and views with the spare report and the layer-by-layer XOR against release
1.3's GDS. Its sign-off configuration (``signoff/agrigento_chan_metal.toml``)
runs next, and ``make metal-checks`` runs release 1.3's own scripts on its
files, the new paths' slack, the spare report and its bad inputs, the
comparison of its abstract with release 1.3's, the deliberate mute bugs
(``make metal-mutants``) and the equivalence proof of its final netlist
(``make metal-equiv``). CI runs release 1.4's lock, design and bench checks
and the deliberate mute bugs, and took 14.8 minutes on a clean clone
(record 025).


Release 1.5 follows. ``make power-src`` applies ``power/power.patch`` on top
of release 1.4's patches to a fifth copy, ``make power-synth`` synthesizes it
at 7.143 ns, and ``make power-gds power-views`` run release 1.3's flow with
``power/settings.tcl`` into ``build/agrigento_chan_power``, with the power
recovery stage (``make power-recover``) between the route and the final
database. Its sign-off configuration (``signoff/agrigento_chan_power.toml``)
runs next, and ``make power-checks`` runs release 1.3's own scripts on its
files, the spare report for 38 tied clusters and the comparison of its
abstract by pin name with release 1.3's, whose outline and pins release 1.4
kept. ``make power-mutants`` runs the six
mute bugs and the three memory bugs on copies of the patched sources, each
against the twelve bench runs and the memory case, after the unpatched copy
has passed them all. ``make power-breakdown`` gives the power of releases 1.4
and 1.5 by group, unit and register group from their sign-off runs and the
macro accesses of the workload, and ``make power-images`` draws the layout by
unit and its power density.

Release 1.6 comes next. ``make single-port-src`` applies
``single_port/single_port.patch`` on top of release 1.5's patches to a sixth
copy, ``make single-port-synth`` synthesizes it at 7.143 ns, and ``make
single-port-gds single-port-views`` run release 1.5's flow with
``single_port/settings.tcl`` into ``build/agrigento_chan_1p``, the outline
frozen and the pins in release 1.5's order. Its sign-off configuration
(``signoff/agrigento_chan_1p.toml``) runs next, and ``make
single-port-checks`` runs release 1.5's own scripts on its files, the spare
report for 34 tied clusters and the comparison of its abstract's size and
pin order with release 1.5's, with broken copies that must fail (``make
single-port-lef``). ``make single-port-mutants`` runs the deliberate bugs of
``tests/single_port`` and release 1.5's that apply, on copies of the patched
sources, against the twelve bench runs and both memory cases.
``make single-port-predict`` and ``make single-port-breakdown`` give the
banks' power before and after the layout, and ``make single-port-images``
draws the layout by unit, its power density and releases 1.5 and 1.6 at one
scale. CI runs release 1.6's lock, design, bench, coverage and mutant
checks, its deliberate bugs, its flow through stitching with the early
sign-off, the equivalence of its stitched netlist and its floorplan check.
Release 1.5's flow part left CI for ``make signoff`` with this change, and
its lock, design, bench, coverage, mutant checks and deliberate bugs stay.

Release 1.7 comes next. ``make mbist-src`` applies release 1.6's patches and
``mbist/mbist.patch`` to a copy, ``make mbist-synth`` synthesizes it at
7.143 ns, and ``make mbist-gds mbist-views`` run release 1.6's flow with
``mbist/settings.tcl`` into ``build/agrigento_chan_mbist``, with the pins of
release 1.6's floorplan and the post-route setup repair ahead of the power
recovery. Its sign-off configuration (``signoff/agrigento_chan_mbist.toml``)
runs next, and ``make mbist-checks`` runs release 1.6's own scripts on its
files with the table read (``make table-read-check``) and the comparison of
the abstract's size and pin shapes with release 1.6's (``make mbist-lef``).
``make mbist-faults mbist-bugs mbist-mutants`` run the fault run, the
self-test's deliberate bugs and release 1.6's bank bugs on 1.7's sources.
CI runs release 1.7's lock, design, bench, coverage and mutant checks, the
fault run and both sets of bugs, its flow through stitching with the early
sign-off, the equivalence of its stitched netlist and its floorplan check.
Release 1.6's flow part moved to ``make signoff``.

Release 1.8 comes next. ``make retention-src`` applies release 1.7's patches
and ``retention/retention.patch`` to a copy, which the bench and the fault
run use; the layout takes none of its synthesis. ``make retention-gds``
finds the objects in release 1.7's final netlist, runs the metal stage on
its final database, routes the touched nets and finishes the layout, and
``make retention-synth`` replays the stage's edits on release 1.7's
synthesized netlist as the reference that sign-off's equiv reads. Its
sign-off configuration (``signoff/agrigento_chan_retention.toml``) runs next,
then ``make retention-checks`` with release 1.7's own scripts on its files,
the idle check, the spare report and its bad inputs, the mask-layer XOR, the
abstract against release 1.7's and the fault run's access count on the final
netlist, and ``make retention-faults retention-bugs``. The second
configuration (``signoff/agrigento_chan_retention_test.toml``) measures power
and drop during an unpaused self-test with ``--only power,ir``. CI runs
release 1.8's lock, design, bench, coverage and mutant checks, its fault run
and its deliberate bugs, in a lane that starts beside the shared build.
Release 1.7's flow part (stitching, early sign-off, stitched equivalence and
floorplan check) moved to ``make signoff``, which runs ``make mbist-early
mbist-equiv`` after release 1.7's own scripts.

Release 1.9 comes last. ``make reset-src`` applies release 1.8's patches and
``reset/reset.patch`` to a copy with the constraints of ``reset/``, ``make
reset-synth`` synthesizes it at 7.143 ns, and ``make reset-gds reset-views``
run release 1.7's flow with ``reset/settings.tcl`` into
``build/agrigento_chan_reset``, with the pins of release 1.7's floorplan. Its
sign-off configuration (``signoff/agrigento_chan_reset.toml``) runs next,
then ``make reset-checks`` with release 1.7's own scripts on its files, the
reset timing (``make reset-timing``), the spare report with the two used
flip-flops, the floorplan check with them as logic, the abstract against
release 1.7's and the fault run's access count on the final netlist, and
``make reset-tests reset-faults reset-bugs reset-early reset-equiv``. CI runs
release 1.9's lock, design, bench, coverage and mutant checks, the bench of
``tests/reset`` on releases 1.9 and 1.8, the fault runs and the deliberate
bugs in the lane that starts beside the shared build, and its flow through
stitching with the early sign-off, the stitched equivalence and the
floorplan check after release 1.7's checks. Release 1.8's function checks
left CI, since release 1.9's sources carry them.

From release 1.9 on, ``make signoff`` builds and signs off the releases with
a layout of their own (1.0, 1.2, 1.3, 1.5, 1.6, 1.7 and 1.9). The ECO of
release 1.1 and the metal changes of releases 1.4 and 1.8 stay in the tree
with their configurations, outside ``make signoff`` and CI, and run at commit
3dc94ef, whose release run (record 040) signed off release 1.8 and
rebuilt all three byte for byte. Their patches stay in the build, since
release 1.9's sources apply them.