Run 15: the ECO of release 1.1, first rounds
============================================

Release 1.1 adds CLIP_COUNT as a functional ECO on the routed database of
release 1.0 (runs 11 and 12). Each round below ran ``flow/eco.tcl`` on that
database on the branch that became release 1.1, with the flow's own timing
after global route or after extraction. All rounds ran in about 13 s for the
ECO stage itself, detailed routing included.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Cone cells
     - Cells added
     - Fill replaced, new fill
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Outcome
   * - a
     - first patch, clear ahead of the adder
     - 127
     - 176
     - 313, 146
     - -1.686 at global route
     - +0.100
     - the clear's decode, from axi_clk registers, ran through the carry chain
   * - b
     - clear after the adder
     - 183
     - 232
     - not noted
     - +1.149
     - -0.202 (both modes)
     - a flag register placed beside the count, clocked 129 um from its leaf
   * - c
     - registers placed by their inputs, repair added
     - 183
     - 280
     - 423, 242
     - +1.180 routed
     - +0.099 routed
     - repair shifted a start buffer by one site and buffered 36 nets, many far from the ECO
   * - d
     - clear decodes the access directly, since word 7 never answers SLVERR
     - 109
     - 204
     - 348, 207
     - +1.180 routed
     - +0.099 routed
     - 34 repair buffers, again mostly on nets that the ECO does not touch
   * - e
     - repair only on nets whose pins changed, start cells and their nets held
     - 109
     - 181
     - 315, 175
     - +1.180 extracted
     - +0.071 extracted
     - layout of run 16

Round a failed on the crossing bound of the clear. The path ran from
``u_bridge.req_addr[9]`` through the decode, the clear's multiplexer and the
16-bit carry chain to ``u_regs.clip_count_q[13]`` and arrived at 9.89 ns
against 8.21 ns:

.. code-block:: text

   Startpoint: u_bridge.req_addr[9]$_DFF_P_ (clocked by axi_clk)
   Endpoint: u_regs.clip_count_q[13]$_DFF_PP0_ (clocked by core_clk)
                          8.70    8.70   max_delay
                                 -9.89   data arrival time
                                 -1.69   slack (VIOLATED)

The RTL then selected the clear after the adder, which keeps the decode off
the carry. That cost 56 more cone cells, which round d took back by decoding
the access directly: word 7 of the control space never answers SLVERR, so the
clear needs no error term, and the cone no longer reads the state or the
armed flag.

In round b a flag register was placed at the mean of all its neighbours,
which pulled it toward the count, and the nearest leaf with room lay 129 um
away. Its scan path into ``u_rotator.table_frame_start`` missed hold by
0.202 ns. Registers are now placed by their inputs only, so the flags stay at
the rotator and their long wire lies after the register.

Repair in rounds c and d judged every net of the design on global-route
estimates and buffered nets that the ECO had not touched, and it moved
``scan_en_buffer_0_148`` by 0.96 um. Repair now sees only the new cells and
the nets whose pins changed, every start cell and every other net being held,
and a start cell that repair shifts goes back to its place before the new
cells are legalized.

Sign-off, on round e's layout
-----------------------------

``signoff run signoff/agrigento_chan_eco.toml --only logic,timing,layout,decks``
passed 20 groups. The frozen layout held (cells_added 181, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 320), setup at slow was
+1.462 ns and hold +0.108 ns. Three groups failed:

* power and ir: the configuration named the workload run as release 1.0's
  bench does, while the patched copy's runs carry their case folder
  (``test=workload,cases=cases``). Each configuration now names its own.
* equiv: 31 of 4,329 registers undecided, all ``u_pfb.acc[1][*]``, the
  filterbank's branch-1 multiply-accumulate. The ECO keeps release 1.0's gates
  there, while the new synthesis of the patched RTL built that logic in
  another form (879 against 864 cells in one register's cone). Any change of
  the RTL moves it: a patch of the ID version alone gave 29,725 cells against
  29,741. The same check with ``patience = 4`` left 28 undecided, and the
  solver's own script with 20 times its conflict limit had not finished after
  15 minutes.

The equivalence checker of the flow, run on the ECO's final netlist against
the patched RTL with release 1.0's synthesis hints, proved them equal
(``EQUIVALENT (exit 0)``, 37 minutes at four threads). On a copy with one
input of ``eco_read_count_3`` moved from count bit 3 to bit 4 it ended with
exit 2 and no proof. Sign-off's equivalence check of the ECO stays open in
``signoff/pending`` with that proof standing in.
