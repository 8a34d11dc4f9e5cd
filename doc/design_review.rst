Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix taken (or the reason for none) and the test or run that
covers it. Bench runs are named by their plusargs (``test=workload`` and so
on, see :doc:`verification`).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every term in the value's units, the largest delay acceleration (about 4.9e-19 sample per sample squared) and the phase acceleration at 8.4 GHz (0.005 LSB) program as zero, and a linear phase segment is one rotator step off after about 45 ms.
     - serious
     - Each term has its own binary point (second differences LSB 2^-80), and the accumulators keep every bit.
     - model self-check of the stepped value against the closed-form quadratic; ``test=segments`` and ``test=workload`` with programmed second differences, bit-exact
   * - R2
     - A status read crosses through a synchronizer, so the cycle of the snapshot varies, and the delay and phase cannot be matched to a sample during traffic.
     - serious
     - The snapshot holds the 48-bit sample count with the delay and phase, taken in one core cycle.
     - ``test=workload``: snapshots during traffic compared with the model at the reported count
   * - R3
     - A rate of 0.75 sample per sample, or a carry-save step, can change the integer delay without a carry out of the fraction, and a pointer moved by that carry drifts.
     - serious
     - The first difference has no integer bits (range 2^-9), and the integer delay is taken from the integer bits at each frame start.
     - ``test=segments`` with the largest positive and negative rates; register test that the upper bits of SEG_DRATE_HI read as zero
   * - R4
     - A delay of 100.98 at a frame start steps to 101 at sample 10; samples 10 to 15 are read at 101 but corrected for 0.98.
     - serious
     - Integer delay and bin are both taken at the frame start; the read position steps only at frame starts.
     - ``test=segments``: a segment that crosses an integer inside a frame, bit-exact
   * - R5
     - An AXI reset at 12 ns clears the held address and data of a write whose request the core already holds, and the core writes the cleared values.
     - serious
     - Held transfer registers have no reset and load only while idle; only the handshake state is reset.
     - ``test=reset_sweep``: each reset alone in every cycle of a write and a read; ``make premises``: the held request never changes while req or ack is high
   * - R6
     - A hold leaves part of the last frame in the FFT's delay lines; it comes out in the next run, corrected with tables written during the hold.
     - serious
     - The drain pushes zero pairs until every complete frame has left, and a run start clears the filterbank history.
     - ``test=hold``: holds at every pair position with table rewrites, bit-exact across the runs
   * - R7
     - A write presented 5 ns after core_rst_n falls is accepted and performed after the reset on cleared state; a core reset shorter than two axi_clk periods is never seen by the AXI side.
     - serious
     - core_rst_n enters axi_clk through its own synchronizer; from the edge on which it is seen the port is closed and a transfer in flight completes with SLVERR; the minimum core reset is five axi_clk periods.
     - ``test=reset_sweep``, ``test=core_reset`` (access in the first cycle after the reset)
   * - R8
     - An asynchronous clear of the chan_* flops at an arbitrary time, with skew across them, shows the formatter a half-cleared beat.
     - serious
     - The channel output registers are reset synchronously, and the core reset synchronizer takes core_rst_n on both edges (release 1.9), so every register they depend on enters reset just after an edge. A cut frame ends with the beat loaded on the second edge that samples core_rst_n low. Releases 1.0 to 1.8 cleared the synchronizer asynchronously, which let the reset reach their D inputs between edges (V2).
     - ``test=core_reset`` (every chan_* change falls on a rising edge, no beat after the third edge of a reset); four-state check after reset; ``tests/reset`` run ``reset_running``; ``make reset-timing``
   * - R9
     - scan_en held at 0 in func and 1 in shift leaves its own tree untimed; the clock gates' test enable was given as both scan_en and test_mode.
     - serious
     - scan_en is free in shift mode and is the only clock-gate test enable; test_mode only bypasses the reset synchronizers.
     - shift-mode timing at sign-off; scan shift simulation through every chain
   * - R10
     - The model unit south of bank_even, whose pins face north, makes the read address and some 450 register wires detour about 940 um round the stack.
     - minor
     - Model unit and register file sit at the delay channel's east mouth.
     - placed timing of the read-address path; floorplan check
   * - R11
     - A delay of 6 or less reads the word being written, 4,093 or more a word already overwritten, and the 12-bit field admits both.
     - minor
     - The range is 8 to 4,088, clamped outside the loop with a sticky flag, in the RTL and the model.
     - ``test=segments`` at 7, 8, 4,088 and 4,089 samples
   * - R12
     - The cell ceiling of 64,000 was read as allowing three times the planned size, and the TAPS rule as a way to add logic.
     - minor
     - None: the ceiling guards against runaway synthesis, the size is held by TAPS and the outline, and TAPS is a functional choice inside the accepted range.
     - first synthesis's cell count and the choice of TAPS in the run records; floorplan check of outline and utilization

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The sample count restarted at every run start, when the run bit had crossed the bridge, so two polarizations whose run writes land 174 ns apart count 40 samples apart, and a segment armed for count C is applied at different samples in each.
     - serious
     - The count runs from core reset in every state; a run starts at the frame start of an armed segment's count.
     - ``test=hold`` (run restarts at programmed counts after holds, bit-exact); ``test=workload``
   * - S2
     - The bridge reads an asynchronously asserted core-reset flag as data; flops sampling it on one edge can disagree, and the bridge can enter a state with no response.
     - serious
     - The core reset enters axi_clk through a plain two-flop synchronizer on both edges, and the bridge reads only its output; the minimum core reset covers the two flops and the request's drop.
     - ``test=reset_sweep``; crossing check at sign-off
   * - S3
     - With the input stopped inside a frame, a hold that waits for the next frame boundary never completes, and every table access returns SLVERR.
     - serious
     - A hold takes effect at once; the unfinished frame is completed with zero pairs and discarded, and the drain then needs no input.
     - ``test=hold``: holds with the input stopped at each of the eight pair positions

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With TAPS = 6, filterbank outputs reach 1,536, and a 12-bit FFT overflows after a twiddle near 45 degrees (1,536 x 1.41 = 2,172).
     - serious
     - The FFT carries 13 bits; the magnitude never grows through a stage, so no saturation is needed.
     - model assertion on the FFT's range; ``test=workload``
   * - A2
     - An arm written in the last cycles before the matching frame start races the pipelined swap decision.
     - minor
     - The interface states that an arm within three cycles of the frame start may swap there or at the next frame start.
     - cases arm at least one frame ahead; SWAP_COUNT and STATUS.armed checked
   * - A3
     - Lane 0 carries channels 0 to 7 only, so chan_tuser[3] is a constant output.
     - minor
     - None: the formatter's channel field is four bits wide. The structure check lists it with that reason.
     - bench assertion that chan_tuser[3] is low
   * - A4
     - A run requested with no segment armed waits for ever in WAIT_START.
     - minor
     - None: the state is visible in STATUS, and CONTROL.run = 0 returns to HELD at once.
     - ``test=regs``

Review of the verification
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - axi_clk is asynchronous to core_clk, yet every bench run clocks it at 17.391 ns against 8.695 ns, drifting about 1 ps a cycle. At that ratio, in every run, the acknowledge has fallen through its synchronizer by the time the next transfer can be taken, so the bridge's wait for it is never exercised: with the wait removed, every run passes.
     - serious
     - The testbench takes the axi_clk period as a plusarg and its reset lengths from the minima in periods. Three runs at 8.695 ns (1:1), 12.437 ns and 61.3 ns (about 7:1) play every register and reset test.
     - ``test=ratio,axi_period_ns=8.695``, which fails on the bridge without the wait (``tests/faults/bridge_no_ack_wait.patch``, sign-off's fault check); the three ratio runs also in ``make premises`` and ``make taps-range``
   * - V2
     - A 1:1 axi_clk breaks the AXI4-Lite budget and the bench's run limit. At 8.695 ns the 8.7 ns input delay alone exceeds the period, before 0.26 ns of uncertainty and any logic, and the output delay does too. One run per ratio for each of the five register and reset tests adds 15 runs to the eight, 23 against sign-off's limit of twelve, and even one ratio gives 13.
     - serious
     - The ratio runs check the handshake only, in simulation, and the budgets are timed at 17.391 ns alone, as the specification states. One run per ratio plays all five tests in turn, so the bench has eleven runs.
     - sign-off's design check (11 runs of at most 12), its timing checks at 17.391 ns, and ``test=ratio`` at 8.695, 12.437 and 61.3 ns

Review of release 1.1
---------------------

The full-scale count of release 1.1 was reviewed as a plan before the patch
was written, by the same method.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A count enabled only in RUNNING drops the pairs still in the pipeline at a stop. CONTROL.run = 0 performed on edge t lets pairs in until t + 3, and a pair reaches the rotator's output seven edges after the port, so up to ten pairs of the last frames go uncounted.
     - serious
     - The count has no state term. It counts every valid rotator cycle, frames that a stop discards included.
     - ``test=clip``: a stop in mid-count; ``test=workload``: CLIP_COUNT after the final hold
   * - E2
     - No port shows on which core edge a register access is performed, since the request crosses a two-flop synchronizer. A test that reads CLIP_COUNT during traffic cannot predict the value it gets.
     - serious
     - The interface gives the count's latency from the stream port (a pair taken on edge e is counted from e + 10 on). Exact reads and clears follow a pause of at least 10 core cycles, and a clear during traffic is checked against the window of edges it can fall in.
     - ``test=workload``: reads after pauses against the model; ``test=clip``: a clear that meets a count
   * - E3
     - Flags taken from the rotator's unregistered results would copy the lanes' multiply, round and saturate logic into the ECO. That logic is 1,100 cells in release 1.0's synthesized netlist, beyond the 400-cell budget, and proofs over copied multipliers end undecided.
     - serious
     - The flags compare the registered 8-bit lane outputs with +127 and -128 and are registered once more, so the ECO copies only comparators, the counter and the clear's decode.
     - ECO run: 109 cone cells, 181 cells added in all; ``make eco-equiv``, in which the equivalence checker proves the ECO's final netlist equal to the patched RTL (run 17: EQUIVALENT, exit 0); sign-off's rtl check against the patched RTL (passed in run 17)
   * - E4
     - The frozen layout and the goals contradict the ECO's own steps. Keeping placement forbids the fill and decap that new cells must replace, legalization moves neighbours while cells_moved must be 0, repair resizes start cells, and new sinks change the clock tree that is kept.
     - serious
     - Every start cell is locked during legalization and held from repair, and a start cell that repair shifts goes back to its place. New sinks, the count's clock gate and its leaf buffers are listed as exceptions. Sign-off leaves fill out of the placement it compares, and an exception that matches no change fails, so the replaced fill is listed by the ECO in its own report instead.
     - sign-off frozen check and goals on the ECO (cells_moved 0)
   * - E5
     - A magnitude-8 sample never saturates. (-8, 0) at k = 512 rotates to exactly +127, so a case built from such samples reaches full scale but never tests saturation.
     - minor
     - The full-scale case also drives (-8, -8), (7, 7) and (6, 6) near k = 128, 384, 640 and 896, whose magnitudes exceed 8, and keeps (-8, 0) at k = 512 as the full-scale sample that does not saturate.
     - ``test=clip``
   * - E6
     - The interface must give both releases. Software written for 1.1 that reads 0x001C on a 1.0 block gets SLVERR, and without a version rule it cannot tell why.
     - minor
     - The register map gives CLIP_COUNT and the version field by release (0x01 for 1.0, 0x02 for 1.1).
     - ``test=regs`` in each release's bench: the version and the response at 0x001C

Review of the 140 MHz grade
---------------------------

The plan of release 1.2, release 1.1's logic at core_clk 7.143 ns in the same
outline, was reviewed against the requirements, the released design and the
grade's limits before its layout was started.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 2P banks' clock to DOUT is 6.56 ns at the slow corner, 6.89 ns with the 5% derate, against a budget of 6.883 ns. With the released advance of about 0.4 ns and 0.33 ns of setup at the capturing scan flop, the read has about +0.06 ns before OCV on the two clock branches, so it fails.
     - serious
     - The banks are clocked about 0.8 ns early and the tables 0.6 ns, for the same read margin. The SRAM inputs, which then get a shorter cycle, are timed at sign-off with the rest.
     - grade sign-off's setup check (run 18: the bank read is the worst path at +0.374 ns; SRAM inputs +3.1 ns or more with the flow's parasitics); ``make bank-read-check`` on the grade's routed database
   * - G2
     - Sign-off appends only core_clk's period to each bench run. If the bench derived axi_clk from it, axi_clk would run at 14.286 ns and no run would play the timed 17.391 ns.
     - serious, not a fault
     - Reading the released bench showed none: core_clk comes from ``+period_ns`` and axi_clk stays at 17.391 ns unless ``+axi_period_ns`` is given, so every run at the grade plays the timed ratio of 2.435:1. The plan states this.
     - grade sign-off's design and bench checks, and its power check, which reports the workload run at 7.143 ns on core_clk and 17.391 ns on axi_clk (run 18)
   * - G3
     - Metal5 runs east to west and carries power straps, so the frame bus's north-to-south crossing cannot be repeated on it.
     - minor
     - The bus crosses on Metal4. No tracks are held for it, since the router took 89.4% of its wire to Metal4 unaided and the crossing has 4.93 ns to spare without repeaters.
     - the grade's floorplan and route (run 18, doc/implementation.rst)
   * - G4
     - rtl/ and the 1.1 patch are frozen, so a change for the grade has no place, and a core_clk register on the decoded read address would add a core_clk edge to every register read.
     - minor
     - Changes of the grade go into patches in ``grade/``, applied after the 1.1 patch to the same copy. A decoded read address, if needed, is registered in axi_clk when the held address loads. The read multiplexer met the 7.143 ns bound (+1.250 ns), so neither was needed.
     - the frozen bench on the grade, sign-off's equiv and rtl checks against the patched sources, and releases 1.0 and 1.1 rebuilt byte for byte (record 018)

Review of release 1.3
---------------------

The plan of release 1.3, release 1.2's logic with spare clusters and a
version field set in metal, was reviewed against the requirements, the
released flow scripts and the grade's limits before its layout was started.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stitcher chains every instance of a scan master, so it would trace the spare flip-flops, whose clock pin sits on a tie cell, and stop with "cannot trace the clock". Skipping them silently would leave the chain check short by the spare count.
     - serious
     - Scan replacement, stitching and its sweep skip ``u_spare*`` by name. The scan check confirms that each spare flip-flop and clock gate has its clock, data, scan data, scan enable and gate enable on a tie-low cell and its reset on a tie-high cell, and leaves them out of the chain count with that reason.
     - 1.3's stitch (8 chains through 4,329 registers, as in release 1.2), ``make check-floorplan`` (114 spare flip-flops and clock gates tied off, seen to fail on a layout with one spare data pin moved to scan_en), and the shift test through every chain (run 21)
   * - S2
     - The stitch stage's sweep removes every buffer and inverter without a load, which would delete the 114 spare buffers and inverters, and a dont_touch spare flip-flop stops the clock tree builder.
     - serious
     - dont_touch on the combinational spares, the tie cells and their nets only. The spare flip-flops and clock gates are fixed but not dont_touch, and the sweep skips ``u_spare*``.
     - ``make spare-check`` on the routed database: 798 spare cells, the count by master as planned for 38 clusters (run 21)
   * - S3
     - The channel between the two 2P banks is closed to north-to-south wires, so a capture register at (20, 312) is about 1,600 um of wire from the nearest grid cluster, and u_delay and u_input could not be changed in metal.
     - serious
     - A row of three clusters along the middle of the channel, at x = 110, 310 and 510 um, off the DOUT-to-capture paths. The bank read is reported again on 1.3's routed database.
     - ``make spare-check`` (no standard cell farther than 191.1 um from a cluster) and ``make bank-read-check`` (+0.353 ns, run 21)
   * - S4
     - Clock gating holds throughout, so a change that adds registers needs a clock gate. A MUX2 hold in its place would break the gating rule, one MUX2 per two flip-flops.
     - serious
     - One sg13g2_slgcp_1 per cluster, tied off. doc/integration.rst states the largest change that the spares near each unit can take.
     - the count by master in ``make spare-check``, and doc/integration.rst
   * - S5
     - The 15 cells of a cluster take 246.8 um2, not 200, and 36 tied inputs need at least five tie cells at the kit's fanout of 8, or repair buffers the tie nets.
     - minor
     - Each cluster holds 16 logic cells and five tie cells (about 314 um2), at most 8 loads per tie cell. A regular grid at the planned pitch left cells 251 um from the nearest cluster above the odd bank, so the grid has six rows, and 38 clusters (798 cells, 11,928 um2) were built in place of about 33.
     - 1.3's synthesis and floorplan figures (run 21): 52.82% at the floorplan and 58.9% final
   * - S6
     - The 1.1 patch removes the bench's and model's version 0x01 lines, so a main bench that learns every version breaks its hunks, and releases 1.1 and 1.2 no longer rebuild.
     - minor
     - 1.3's own patch moves its copy's bench and model from 0x02 to 0x03. The bench and model on main stay as released.
     - releases 1.0 to 1.2 rebuilt byte for byte (record 021), and 1.3's bench reading 0x03 in sign-off's bench check

Review of release 1.4
---------------------

The plan of release 1.4, the output mute made in metal on release 1.3's
routed layout, was reviewed against the requirements, release 1.3's layout
and netlist, and the flow scripts before its patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A patch with behavioral ``mute_q`` and ``mute_frame_q`` resynthesizes to 76 tied spare flip-flops and two new registers, while the final netlist holds 74 tied spares and two live ones under their spare names. Paired by name, their clock and next state differ, which is a failure, and renaming them in the database counts as removed and added cells. Separately, 1.3's resynthesis at another version rebuilt much of u_model, u_pfb and u_regs, so undecided registers may remain, as in release 1.1.
     - serious
     - The patch connects ``u_spare[16].u_ff_0`` as mute and ``u_spare[36].u_ff_0`` behind ``u_spare[36].u_cg`` as the frame decision, through ``chan_spare_cluster_open``, an instance array of the cluster with those pins brought out and a per-cluster select that leaves every other cluster tied as in release 1.3. The patched RTL, its synthesis and the final netlist hold the same 798 spare cells under the same names. Undecided registers stand in ``signoff/pending`` as a ``tool:`` row with the flow's equivalence proof in their place, and a differing register would be a fault of the change.
     - sign-off's rtl check (pass) and equiv check (26 of 4,405 registers undecided in u_pfb.acc, none differing), and ``make metal-equiv``
   * - M2
     - The bench's throughput figure counts presented beats, so one withheld frame of 8 beats in the 2,000-cycle gap-free window gives 1.992 against the locked 2.0.
     - minor
     - The workload run keeps mute at 0 over its gap-free window and fails if a frame inside it is withheld. It toggles mute only outside the window, and the mute run toggles it with gaps and counts withheld frames.
     - sign-off's bench figure on 1.4 (2.0 samples per cycle) and test=mute
   * - M3
     - chan_tvalid's D is f_valid behind a synchronous reset, and frame start reaches only chan_tuser[4]'s D, so a query for the frame-start net at chan_tvalid's D finds nothing. The output registers reset synchronously, so a spare flip-flop on "the reset of the registers around it" would never be reset.
     - minor
     - The metal stage finds f_frame_start in chan_tuser[4]'s D cone and f_valid in chan_tvalid's, both checked by function. The frame decision's enable is f_frame_start alone, and its reset pin takes the core reset net of a fraction register nearby, the same reset as in the patch. The bench fails on a frame start with chan_tvalid low unless the frame was predicted withheld.
     - the bench's reset and frame-start checks, the four-state run on 1.4's final netlist, and the resets item of equiv and rtl

Review of release 1.5
---------------------

The plan of release 1.5, release 1.4's function laid out again with its power
reduced by at least 10%, was reviewed against the requirements, the whole
plan, the grade's limits, the released RTL, patches and flow scripts and the
kit's SRAM views before its patch was written. Release 1.4's workload length
was read from a bench run of its sources.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A held copy of the phasors takes 384 flip-flops and their selects, about 23,000 um2, against about 3,300 um2 left under the floorplan's 53%, and the workload's bin changes on 1,280 of 3,123 frames. Without it the delay-buffer changes alone are short of the 1,670 nJ to save, since half the workload's cycles carry no beat and the pipeline registers without an enable clock through them.
     - serious
     - The phasor copy is dropped. Valid enables on pipeline registers are a planned change, budgeted against the floorplan's utilization. Each clock gate drives at most six registers (about 31 um2 for six), so the gates for all 982 candidate bits would take about 4,700 um2. Release 1.5 gates the delay buffer's stages and the fraction unit's sample and product registers, and stops at 52.96%.
     - the breakdown record (027), the floorplan check on 1.5 (52.96% at the floorplan), and the predicted and measured savings (record 028)
   * - P2
     - A word written one pair after its second half is read stale at delay 8. The even bank's address moves to the new word in the cycle that port A writes it, the 2P macro has no conflict handling, and samples 4W to 4W+3 come out wrong. Raising the smallest delay to 9 would change the clamp at 8, which the locked segments case checks.
     - serious
     - The word is written in the access cycle of its second half, as in release 1.4, with the first half from the holding register ``low_half``, so no word reaches the macro later and the smallest delay stays 8.
     - the locked segments and workload cases (delays 7, 8, 4,088 and 4,089) on 1.5's sources and netlists in sign-off's bench and gatesim checks, and ``low_half_gap.patch`` in ``make power-mutants``
   * - P3
     - power_mw is the workload's energy over its length, and the workload's arguments sit in the unlocked configuration. The bench accepts a slower axi_clk, so stretching the held loading would lower the average with no design change.
     - serious
     - The configuration keeps release 1.4's workload run exactly, with no clock argument and no window, and the locked limits hold workload_ns to 349,430 to 356,490 ns. The records give workload_ns and workload_energy_nj for both releases.
     - sign-off's goals on 1.5 (workload_ns 352,960.631 ns, as for 1.4)
   * - P4
     - After a reset the first bank read comes at a run start, and every word that the banks held is from before the start, so it reads as zero. A skipped first read after a reset cannot fail the bench, nor can those after a swap or a delay step.
     - minor
     - The deliberate bugs are those that change a beat: a read held after its address moved (``read_one_bank``), a compare on 8 of the 9 address bits (``compare_eight_bits``) and a half word lost (``low_half_gap``). The 8-bit compare passes all twelve bench runs, so a new memory case (``tests/power_mutants/gen_memory_cases.py``) moves a bank's address by exactly 256 words at frame starts. Dropping the forced read after a run start, or after a reset alone, changes no beat, and tests/power_mutants/README.rst gives the reason.
     - ``make power-mutants`` in CI: each bug fails the bench or the memory case, and the unpatched sources pass both
   * - P5
     - Four of release 1.4's six mute bugs patch the spare-cell form and the MUX2 hold in chan_regs, which release 1.5 removes, and a patch that does not apply fails the run.
     - minor
     - The six are written again against ``mute_q`` in chan_regs and ``mute_frame`` in chan_output.
     - ``make power-mutants`` in CI: each fails the same bench runs as its release 1.4 counterpart

Review of release 1.6
---------------------

The plan of release 1.6, release 1.5's function on single-port delay banks in
a smaller outline, was reviewed against the requirements, the whole plan,
release 1.5's limits, the released RTL and patches and the kit's 1P model,
Liberty and LEF. The bank-access rule was worked through delays 8, 9 and
4,088, swaps, delay steps, a run start, a core reset and input-valid gaps. No
serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One bank can be read on three consecutive pairs, not two. With the delay at 10 through frame F-1 and a swap to 14 at its start, the even bank reads at counts 16F-2, 16F and 16F+2. No word is lost only because of the write phase, and with a write register the longest wait is three cycles.
     - minor
     - The longest wait is derived from the write phase (a word completes at a count of 2 or 6 modulo 8) and the reads around a frame start, and is given in the specification (Single-port banks): three cycles, on the odd bank, for instance at a swap from 14 to 18. The write register's load while its word still waits is asserted in every bench run of 1.6's sources.
     - the assertion in ``chan_sram_bank.sv``, seen to fire on ``free_slot_and.patch``; the memory case of ``tests/single_port`` (three-read runs on both banks, 5 words that wait three cycles, 10 write-throughs); ``give_up.patch`` and ``through_old_word.patch``, which only that case catches, in ``make single-port-mutants`` in CI
   * - D2
     - Sign-off takes each SRAM enable pin as independent. With one port, MEN is on for a read or a write, about 25% of cycles, so a bank scores about 2.46 pJ a cycle against about 1.35 pJ for release 1.5's two ports, about +0.31 mW for both banks. The plan's claim that the derivative gives none of 1.5's power back was wrong.
     - minor
     - The claim is dropped and the locked goal stays at 42.5 mW. MEN is driven as read or write and nothing else, and the banks' figure is predicted in sign-off's terms from the sources' activity alone, with no layout, and recorded beside the measured one.
     - ``make single-port-predict``, from the workload run of the sources and the kit's Liberty, with no layout: MEN on in 25.28% of cycles, REN and WEN in 12.64% each, 0.374 mW a bank; sign-off's power check and goals on 1.6 (run 31: 0.374 mW a bank, 41.77 mW in all); the comparison of 1.5 and 1.6 in record 031

Review of release 1.7
---------------------

The plan of release 1.7, a memory built-in self-test of the four SRAM macros
added to release 1.6 in its slot, was reviewed against the requirements, the
whole plan, release 1.6's limits, the released RTL, patches and flow scripts,
the kit's 1P datasheet, behavioural model and Liberty, and sign-off's help. A
test was worked from start to done, with the BIST-enable switch, the fault
cases of the bench and the area in the frozen outline. Three serious and two
minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The BIST port's reads would run without the SRAM clock advance. With A_BIST_CLK on an ordinary leaf, a test read into its capture register would have about -0.20 ns (bank) and -0.15 ns (table) at 7.143 ns, while sign-off, whose Liberty has DOUT arcs from A_CLK alone, would still report the advanced path. A good macro would fail at element 2's first read.
     - serious
     - The test drives the functional pins through a test arm on each wrapper's input multiplexers, which keeps A_CLK's advance and the released read paths and needs no A_BIST_EN switch. The A_BIST_* pins stay tied inactive.
     - sign-off's timing and the own bank-read and table-read checks on 1.7's routed layout (``make mbist-checks``); the routed report's self-test access path; the fault-free test in the bench, which sign-off runs on the final netlist
   * - B2
     - The planned collars and registers (about 334 scan flip-flops, 27,000 um2, 53.8%) do not fit the frozen outline, where the floorplan check's 52% within one point leaves about 15,300 um2.
     - serious
     - The compares work from the function's capture registers, whose load enable also takes a test read, and one compare serves each pair of macros with one encoder. The expected word is built from the background and the address. MBIST_FAIL keeps the lowest failing bit and a multi-bit flag. The added logic is budgeted at 15,000 um2 at the first synthesis.
     - the first synthesis of 1.7 against 1.6's (12,520 um2 added; 13,634 um2 with one compare a table, record 033); the floorplan check on 1.7 (52.89% at the floorplan, run 34)
   * - B3
     - A descending element run upwards cannot fail the planned tests, since a single stuck-at cell is found first in element 1 or 2, and sign-off's bench cannot force a fault.
     - serious
     - Faults come from a project-owned model of the macro, compiled in place of the kit's for an own fault run, with stuck-at, transition, coupling and address-decoder faults chosen per macro by plusarg. The review's case (a 0-to-1 write at address 200 that sets a bit of address 100) is found first in element 3 at address 100. Sign-off's bench carries the fault-free test within its twelve runs.
     - the fault run (37 cases, the review's coupling found in element 3 at address 100) and the seven deliberate bugs in CI (``make mbist-faults mbist-bugs``), where ``descending_up.patch`` finds that coupling in element 2 of the checkerboard instead
   * - B4
     - The checkerboard was a column stripe: inverting bit i of address a when a[0] xor i[0] is 1 uses no row bit.
     - minor
     - The pattern takes its row and column parity from the kit's netlist of the macro (A_ADDR[8:2] selects the word line, A_ADDR[1:0] one of four columns of each bit), so each cell holds v xor a[2] xor a[0]. The specification states the physical order that the netlist does not give and is assumed.
     - the specification (Memory self-test); the model's contents after a test, checked by the bench through the register port
   * - B5
     - Scan sees each macro as a black box, so it observes neither the functional input pins nor the multiplexers between the last registers and them. The plan claimed otherwise.
     - minor
     - The claim is dropped. The test's arm exercises the pins and the multiplexers' outputs, and the integration notes state what neither scan nor the test covers.
     - the integration notes (Release 1.7)

Review of release 1.8
---------------------

The plan of release 1.8, a data-retention pause of the self-test made in
metal on release 1.7's routed layout, was reviewed against the requirements,
the whole plan, release 1.7's limits, the self-test's RTL and specification,
release 1.4's metal stage and configuration, and sign-off's help. A paused
test was worked through the sequencer and the wrappers' multiplexers, with the
refusal rules against release 1.7's answers, the equivalence reference and
the test-power figure. Two serious and two minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Gating the strobes alone leaves the macros reading during a pause. In release 1.7 each enable is ``test ? test_read | test_write : ...``, and ``test_read | test_write`` equals the stepping register, so synthesis can drive every MEN from it without the strobe nets. With ``test`` held, all four macros read word 0 in every cycle of a pause that can last milliseconds (about 20 mW), and a capture enable fed by an ungated copy makes every good macro fail at the second pause.
     - serious
     - The pause drops ``test`` as well as the strobes, so every arm falls back to the function's inputs, which are idle in HELD. The stepping register's loads are moved behind the pause gate, and every endpoint of a test access is found by function on the final netlist and shown idle with paused set.
     - the fault run's access count case (10,240 accesses a macro, none while paused) on the sources and on the final netlist; ``make retention-idle`` (``flow/retention_idle.py``: 258 endpoints idle on the final netlist, 255 not idle on release 1.7's); sign-off's rtl check
   * - T2
     - The placed metal stage cannot build the equivalence reference. It puts clock, reset and scan pins on leaf nets and links scan chains, none of which exist in the synthesized netlist, so the same script stops there. A new synthesis of the patched sources would leave untouched multiply-accumulate registers undecided, as in releases 1.1 and 1.4.
     - serious
     - The stage writes its logical edits, and ``flow/retention_replay.tcl`` replays them on release 1.7's synthesized netlist with clock and reset pins on their roots, scan links left out and the used spares' scan pins tied. equiv covers the layout steps, and the change rests on the rtl check.
     - sign-off's equiv (final netlist against the replayed netlist) and rtl (final netlist against the patched RTL) on release 1.8
   * - T3
     - The planned refusals change release 1.7's answers. In release 1.7 a write of 0 to MBIST_CTRL during a test answers OKAY, and 0x5 in HELD starts a test, since bit 2 is ignored. Refusing them contradicts a start without the new bit running release 1.7's test, and needs the whole start cone gated by bit 2.
     - minor
     - Every MBIST_CTRL answer stays release 1.7's. A resume outside a pause answers OKAY with no effect, and bit 2 is ignored in a start.
     - the copy's bench, regs run (a resume in HELD and in the running part of a test, a start with resume during a pause, also at the three clock ratios); the model's tests of the pause
   * - T4
     - A script of the project's own for power and drop during a test would duplicate sign-off's power and drop checks.
     - minor
     - The figures come from sign-off's own checks with the unpaused test as the workload, through a second configuration with the same files (``signoff/agrigento_chan_retention_test.toml``), and are quoted in the integration notes.
     - the run of that configuration with ``--only power,ir``, recorded in ``runs/`` (record 038)

Faults mended in release 1.9
----------------------------

Three faults of release 1.8, each present since release 1.0, came to light
after its sign-off. No test had caught them: the snapshot was never taken outside
RUNNING at a frame start with a segment armed, and zero-delay simulation
changes every D input at the instant the reset falls, which no check looked
for.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - In HELD with the input still valid, a segment is armed with SEG_COUNT = 0 and the input stops where the next pair's count is a multiple of 16. A snapshot gives the armed segment's D0 and P0, although no swap takes place (STATUS.armed stays 1). The same happens in DRAINING and WAIT_START. The snapshot's select had no run-state term.
     - serious
     - The snapshot selects the segment only while RUNNING.
     - ``tests/reset`` runs ``snapshot_held``, ``snapshot_wait`` and ``snapshot_drain``; the copy's bench, regs run (snapshots in HELD and WAIT_START at count 48); both fail on release 1.8's sources
   * - V2
     - core_rst_n falls a few hundred picoseconds before a core_clk edge in traffic. The synchronizer's output falls at once, reaches the D inputs of the chan_* registers through the reset tree and the asynchronously cleared f_valid, f_frame_start and mute_frame, and the edge takes the reset in some registers and not in others. chan_tvalid's D can change inside its setup window.
     - serious
     - The core reset synchronizer takes core_rst_n as data on both edges, so the synchronized reset asserts just after an edge. The crossing check lists core_rst_n as a synchronizer input, and the functional constraints bound it into the first stage's D.
     - ``tests/reset`` run ``reset_running`` (no input of the output stage changes away from a rising edge, 20 offsets across a cycle); ``make reset-timing`` (the reset reaches every chan_* D as data, setup and hold at both corners); the copy's bench, core_reset and reset_sweep runs
   * - V3
     - A core reset falls just ahead of the edge that performs a phase-table write, or while the tables are read in RUNNING. A_MEN, A_WEN and A_ADDR of the macros change inside their setup window, and the written word, or any word, can be lost without a sign. With the reset taken on edges alone, the cleared registers still reach A_MEN up to 2.3 ns after the next edge at the slow corner, through clear arcs that no timing check covers.
     - serious
     - As V2, and each SRAM wrapper gates A_MEN with the synchronized reset, so the macro is idle from the next edge on a path that every timing check covers. The macro's Liberty checks A_WEN, A_REN and A_ADDR only while A_MEN is high.
     - ``tests/reset`` runs ``reset_running`` and ``reset_table_write`` (macro pins, the written word kept or written whole, the other words kept); ``make reset-timing`` (the reset reaches every A_MEN as data; release 1.7's netlist fails)
