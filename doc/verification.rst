Verification
============

The block is verified against a bit-exact reference model, ``model/agrigento_model.py``,
written from :doc:`specification` and :doc:`interface`. The model's case
generator, ``model/gen_cases.py``, writes the stimulus, the register
operations, the expected channel beats and the expected model state of each
case into ``tests/cases/``. The top-level testbench, ``tb/agrigento_chan_tb.sv``,
is written from the specification alone. It plays the cases, runs the
procedural register and reset tests, and checks the frame bus and the output
timing in every run.

Case replay
-----------

A case is a stream of input cycles and a list of register operations, each
with the stream cycle at which it starts. A blocking operation pauses the
stream (ddc_tvalid low) until its response has arrived. Since the block's
output depends only on the sequence of valid pairs and their counts, a paused
stream changes no expected value, so every case is exact whatever the bridge's
latency. Non-blocking operations are used where the exact cycle does not
matter, such as an arm one frame or more ahead of its count, or a snapshot
during traffic, which reports its own count.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - test=workload
     - sustained traffic with a run start, at least four further swaps, second differences on both polynomials, several input gaps, snapshots during traffic, a final hold; prints ``FIGURE samples_per_cycle`` over the gap-free window
   * - test=segments
     - delay at 7, 8, 4,088 and 4,089 samples and the clamp flag; the largest rates; an integer step inside a frame; a late swap; SEG writes while armed, a second arm, a cancel; reserved bits
   * - test=hold
     - holds with the input stopped at each pair position, table and coefficient rewrites while held, run restarts at programmed counts; access errors while running
   * - test=regs
     - reset values, every register and strobe, every error response, a write and a read presented together, handshake orderings
   * - test=core_reset
     - a core reset of minimum length in mid-traffic, an access in the first cycle after it, a fresh run after it; frame-bus latency through the reset
   * - test=axi_reset
     - an AXI reset of minimum length in mid-traffic, with the datapath unaffected, and an access in the first cycle after it
   * - test=reset_sweep
     - each reset alone in every axi_clk cycle and core_clk phase of a write and of a read
   * - test=reset_both
     - both resets together at their minimum length after random traffic from an unknown start

In every run the bench checks that the frame bus delays its input by exactly
two cycles, that every chan_* change falls on a rising core_clk edge, and that
chan_tuser[3] stays low.

Own scripts
-----------

Sign-off judges the bench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing, layout and the decks. The project's own
scripts cover the rest: the model's self-checks (``model/test_model.py``),
the floorplan and scan check of the placed design, a scan shift through every
chain, a short four-state simulation in which no control output is unknown
after reset, and the report of the model loop's worst path from the routed
database.
