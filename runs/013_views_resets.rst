Reset pins of the timing views
==============================

Release 1.0's read-back of the hand-off views listed core_rst_n and axi_rst_n
but did not judge them. Under the hand-off constraints, the slow timing view
gave core_rst_n a setup slack of -0.202 ns and a hold slack of -0.952 ns,
while the routed block, timed flat, leaves 7.773 ns under its own bound and
has no hold check on it. Chip-level timing would read both as violations.
This record covers the fix at commits 5eafe5d and c999cd1. It was run on
release 1.0's routed database (runs 11 and 12), copied into a build folder of
its own, with the views and read-back sessions driven directly, so no layout
step ran. Written with the former scripts, the views from that copy equal the
release build's byte for byte.

Cause
-----

The functional constraints bound each reset from its port to its
synchronizers' pins by ``set_max_delay 8.695 -ignore_clock_latency`` and cut
its hold check by ``set_false_path -hold``. The timing model leaves out every
exception with ``-to`` inner pins, so the views gave the reset pins plain
setup and hold arcs against the clock pins, net of the clock insertion. At
the top, core_rst_n carries its zero input delay on core_clk into the setup
arc of the bridge's axi_clk synchronizer. The two clocks have no common
period, and the timer took edges 1 ps apart:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_block (rising edge-triggered flip-flop clocked by axi_clk)
             17.39   17.39   clock core_clk (rise edge)
             17.19   data required time
             -0.20   slack (VIOLATED)

The hold figure is the removal arc against core_clk, 0.88 ns after the clock
pin, because the synchronizer's clock insertion of about 1.2 ns is longer than
the reset's path.

The read-back had three gaps. Its model session left out every exception,
the reset bounds among them, it skipped the two resets when judging, and it
silenced the timer's warning on the path between the clocks.

Fix
---

``flow/views.tcl`` writes each timing view as before and then, in the same
session with one corner loaded, cuts the resets' hold checks, makes both
clocks ideal and writes a second model. The reset pins of the view are taken
from it, with their table templates renamed. Their setup values are then the
delay from the pin to the synchronizers with the recovery or setup time, and
hold no insertion. The pins have no hold arcs. Every other pin of the view is
unchanged, and the read-back's figures for every other port equal those
before the change.

The read-back applies each exception of the hand-off constraints that runs
from a port to inner pins at the cell's pin of that port, which is what the
integration notes give the chip:

.. code-block:: text

   timing: chip's bound on the cell: set_false_path -hold -to [get_pins u_block/core_rst_n]
   timing: chip's bound on the cell: set_max_delay -ignore_clock_latency -to [get_pins u_block/core_rst_n] 8.6950

It fails if one port has more than one distinct delay bound, since one pin of
the cell cannot carry them. Both resets are now judged with every other port, and
the warning is no longer silenced in the model session. ``make views-check``
builds no views any more, so that it reads another build's or release's views
as they stand (``make signoff`` builds them first).

Figures
-------

Setup slack in ns. With the chip's hold cut, neither side has a hold figure
for a reset after the fix.

.. list-table:: Reset ports, block against view
   :header-rows: 1

   * - Port
     - Corner
     - Block
     - 1.0 views, former read-back
     - 1.0 views, new read-back
     - New views, new read-back
   * - core_rst_n
     - slow
     - 7.773
     - -0.202 (hold -0.952)
     - 8.692
     - 7.760
   * - axi_rst_n
     - slow
     - 8.168
     - 17.173 (hold -0.254)
     - 8.677
     - 8.161
   * - core_rst_n
     - fast
     - 8.316
     - -0.220 (hold -0.524)
     - 8.707
     - 8.313
   * - axi_rst_n
     - fast
     - 8.482
     - 17.162 (hold -0.156)
     - 8.699
     - 8.480

Under the chip's bound, the views first written for 1.0 are optimistic by the
insertion that their arcs credit, 919 and 509 ps at the slow corner. The new
views are within 13.1 ps, pessimistic, which comes from the recovery time
taken with an ideal clock edge. The setup value of core_rst_n against core_clk
at the smallest slews went from -0.325 to 0.911 ns at the slow corner and from
-0.232 to 0.375 ns at the fast corner.

.. code-block:: text

   timing: axi_rst_n          setup block   8.168 model   8.161 largest difference   -7.1 ps hold none
   timing: core_rst_n         setup block   7.773 model   7.760 largest difference  -13.1 ps hold none
   timing: PASS at the slow corner, every port within 30.0 ps of the block
   timing: axi_rst_n          setup block   8.482 model   8.480 largest difference   -1.8 ps hold none
   timing: core_rst_n         setup block   8.316 model   8.313 largest difference   -3.2 ps hold none
   timing: PASS at the fast corner, every port within 30.0 ps of the block

The abstract and netlist parts passed as before (setup 1.181 ns and hold
0.231 ns in func mode at the slow corner, setup 2.281 ns in shift mode).

Check on bad inputs
-------------------

The new read-back was run on two bad inputs and failed on both. The first was
the set of views written for release 1.0, which fails on both resets at both corners
as the table gives. The second was the new views with two faults: the slow
view's core_rst_n arc against core_clk lowered by 0.1 ns, and the fast view's
only arc of axi_rst_n removed. It failed on exactly those:

.. code-block:: text

   timing: FAIL core_rst_n setup: block 7.773, model 7.860 ns
   timing: 1 mismatches at the slow corner
   timing: FAIL axi_rst_n setup: block 8.482, model 8.692 ns
   timing: 1 mismatches at the fast corner
   Warning 1551: flow/read_back_timing.tcl line 1, 'u_block/axi_rst_n' is not a valid endpoint.

The runs were made from the repository's root, with the routed database's
``.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` in
``build/agrigento_chan/final/`` and the views first written for 1.0 in
``build/release/views/``:

.. code-block:: bash

   final=build/agrigento_chan/final/agrigento_chan
   make -o $final.odb -o $final.spef -o $final.gds -o $final.def LAYOUT_THREADS=4 views
   make views-check
   make views-check RESULTS=build/release VIEW_DIR=build/release/views
   bad=build/agrigento_chan/views_bad
   rm -rf $bad && mkdir -p $bad
   cp build/agrigento_chan/views/agrigento_chan.{lef,v,spef} build/agrigento_chan/views/agrigento_chan_{func,shift}.sdc $bad/
   perl -0pe 's{(pin\("core_rst_n"\) \{.*?)(\n      timing\(\) \{\n        related_pin : "core_clk";.*?\n      \}\n)}{my ($head, $arc) = ($1, $2); $head . ($arc =~ s/(-?\d+\.\d+)/sprintf("%.5f", $1 - 0.1)/ger)}se' \
     build/agrigento_chan/views/agrigento_chan_slow.lib > $bad/agrigento_chan_slow.lib
   perl -0pe 's{(pin\("axi_rst_n"\) \{.*?)\n      timing\(\) \{.*?\n      \}(?=\n)}{$1}s' \
     build/agrigento_chan/views/agrigento_chan_fast.lib > $bad/agrigento_chan_fast.lib
   make views-check VIEW_DIR=$bad READBACK=build/agrigento_chan/views_check_bad

Not checked
-----------

No sign-off ran, and neither did the layout flow. The layout and the committed
constraints are unchanged, so sign-off's figures stand as in run 12. A wrong
hold arc on a reset pin would not be seen, since the chip's hold cut hides it
at the top as it would at the chip. The block side of the read-back is timed
with the checkout's committed constraints, so a later release's views are to
be read back from that release's checkout.
