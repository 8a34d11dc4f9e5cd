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
     - delay at 7, 8, 4,088 and 4,089 samples and the clamp flag; the largest rates; an integer step inside a frame; a late swap; SEG writes while armed, a second arm, a cancel; reserved bits; a snapshot two pairs after a swap whose low accumulator bits borrow into the snapshot's last bit
   * - test=hold
     - holds with the input stopped at each pair position, table and coefficient rewrites while held, run restarts at programmed counts; access errors while running
   * - test=regs
     - reset values, every register and strobe, every error response, a write and a read presented together, handshake orderings
   * - test=core_reset
     - a core reset of minimum length in mid-traffic, an access in the first cycle after it, a fresh run after it; frame-bus latency through the reset; one pair on each edge from 0 to 4 after the reset's release, counted only from the third
   * - test=axi_reset
     - an AXI reset of minimum length in mid-traffic, with the datapath unaffected, and an access in the first cycle after it
   * - test=reset_sweep
     - each reset alone at every half axi_clk cycle from the start of a write and of a read to its response, a core reset up to two cycles ahead of it, each swept transfer following one of the other direction
   * - test=reset_both
     - both resets together at their minimum length after random traffic from an unknown start
   * - test=ratio, with axi_period_ns=8.695, 12.437 and 61.3
     - three runs, at 1:1, at a ratio that is no simple fraction (1.43:1) and at about 7:1; each plays reset_both, regs, core_reset, axi_reset and reset_sweep in turn, and its sweep covers every half axi_clk cycle of a transfer at that ratio

Every other run clocks axi_clk at the timed 17.391 ns, and ``+axi_period_ns``
sets another period. The bench takes its reset lengths from the
specification's minima in axi_clk periods, so they follow the ratio. At 1:1
the two clocks keep one phase, with axi_clk rising 0.65 ns ahead of core_clk.

In every run the bench checks that the frame bus delays its input by exactly
two cycles, that every chan_* change falls on a rising core_clk edge, and that
chan_tuser[3] stays low.

``make premises`` repeats every run with ``tb/crossing_premises.sv`` bound into
the bridge and the register file, which checks that the held request and
response stay still while the other clock reads them (:doc:`implementation`),
and shows each check failing on the broken copies of ``tests/premises``.

Fault check
-----------

Sign-off's fault check applies each patch in ``tests/faults`` to a copy of the
project, where the named run must fail.

.. list-table::
   :header-rows: 1

   * - Patch
     - Weakness
     - Failing case
     - Run that fails
   * - ``bridge_no_ack_wait.patch``
     - the bridge takes the next transfer without waiting for the acknowledge of the last one to fall
     - at 1:1, a read presented with a write is taken right after the write's response, meets the write's acknowledge still high and returns the old contents of the response registers (ffffffff, not the written 0badcafe)
     - test=ratio,axi_period_ns=8.695; the runs at 17.391 ns, 12.437 ns and 61.3 ns all pass

Own scripts
-----------

Sign-off judges the bench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing, layout and the decks. The project's own
scripts cover the rest: the model's self-checks (``model/test_model.py``),
the floorplan and scan check of the placed design, a scan shift through every
chain, a short four-state simulation in which no control output is unknown
after reset, and the report of the model loop's worst path from the routed
database.

The four-state check (``tests/four_state``) holds both resets for their
minimum lengths with every other input unknown, then checks the control
outputs (chan_tvalid, chan_tuser, the AXI4-Lite ready, valid and response
ports, and scan_out) until 400 cycles after release, and the frame bus two
cycles after its input is known. scan_out is checked on the stitched netlists
too, since every chain ends on a register that reset defines. Run on the
final netlist of run 5, whose chains ended on registers without reset, the
check failed (``scan_out is 8'b100001xx at the end of the minimum core
reset``). Removing the reset of chan_output alone is not caught by it, since its inputs
are reset upstream; the bench's mid-frame reset run covers that case.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
bench catches 28 of the 30 and 19 of the 20 (runs 10 and 11, as at
commit 9b56fe4). The three ratio runs catch no further mutant of that draw.
The survivors are listed with the reason no test at the ports can show them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - ``u_rotator.r_run_start`` stuck at 0
     - At TAPS = 3 the filter reaches back two frames, and every run start after the first follows a drain of at least two zero frames, so the history that the run start masks is already zero. The first run after a reset starts from cleared history. The masking matters only at TAPS of 4 or more.
   * - table read enable held high during writes (``chan_sram_1p``)
     - A write then also shows the written word at the macro's read data. Every user of that data reads first: register reads wait for their own read, the datapath reads for every beat, and tables are written only in HELD.
   * - acknowledge of a table read two core cycles early (``chan_regs``)
     - The bridge takes the response no earlier than two synchronizer flops and one more axi_clk edge after the acknowledge, about 35 ns, by when the right word has been in the response register for several core cycles. The response check of ``make premises`` fails it (``tests/premises/response_early_table_ack.patch``), but sign-off's mutant runs simulate the design flattened, where that check is not bound.

``make taps-range`` runs every bench run at TAPS = 4 and 6 on copies of the
RTL with cases written for that length. There the hold run catches the
``u_rotator.r_run_start`` mutant, applied by hand, while sign-off's draw at
TAPS = 3 still lists it as a survivor (run 8 in ``runs/``).

Release 1.1
-----------

Release 1.1 is verified by the same bench, model and generator, changed by
the patch in ``eco/`` and run from the patched copy that make builds
(``make eco-src``). The model counts the full-scale rotated samples, and the
generator writes each pair's count into the stimulus and refuses a case that
reads or clears CLIP_COUNT less than 10 idle stream cycles after the last
pair, since no port shows on which edge such an access is performed. The
runs of release 1.0 are kept with ID's version 0x02 and 0x001C mapped, and
the workload reads CLIP_COUNT at seven pauses against the model. One run is
added, the twelfth and last that sign-off allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - test=clip
     - pairs in HELD and WAIT_START, which are not counted; two turns of the phase with (-8, -8), (7, 7) and (6, 6) near k = 128, 384, 640 and 896, which saturate, (-8, 0) at k = 512, which reaches +127 without saturating, and samples one short of full scale near k = 0; a clear during traffic, checked against every core edge from the write's handshake to its response; a clear with no strobe; the count up to 0xFFFF and past it; a stop five pairs into a frame, read while draining and in HELD; a core reset in mid-count and a clear while draining

``make eco-mutants`` runs the bench on nine copies of the patched sources,
each with one deliberate bug in the count (``tests/clip_mutants``). The runs
go clip first, then workload and the rest, and stop at the first failure.
Eight copies fail, each in the clip run, and the workload run fails too on a
wrong constant or a lost lane. The ninth, a clear that also drops the flags of
its own edge, passes every run. It leaves exactly the count of a correct
clear performed one core edge later, and the bench accepts any edge of the
clear's window, so no test at the ports can show it. It is listed in
``tests/clip_mutants/README.rst`` and stays a survivor.

``make eco-checks`` runs release 1.0's own scripts on the ECO's files: the
scan shift with the new chain lengths, the skew report, the model loop with
a floor of +1.700 ns, the four-state check on the ECO's netlist, the
read-back of the ECO's views, the comparison of the two abstracts, the count
bugs above and the equivalence proof of the ECO's netlist against the patched
RTL (``make eco-equiv``). That proof stands in for sign-off's own equivalence
check of the ECO, which leaves 31 registers of the filterbank undecided
(``signoff/pending``).

Release 1.2
-----------

The 140 MHz grade is verified by release 1.1's bench, model and cases,
unchanged, from the patched copy that ``make grade-src`` builds. Sign-off
gives each run ``+period_ns=7.143``, which sets core_clk, while axi_clk stays
at the timed 17.391 ns unless a run gives ``+axi_period_ns``. Every run except
the three ratio runs therefore plays the timed ratio of 2.435:1, and sign-off's
power check reports the workload at both periods. The ratio runs keep their
axi_clk periods of 8.695, 12.437 and 61.3 ns against the shorter core_clk.

Sign-off's equivalence check compares the grade's layout with its own
synthesis, and its rtl check that synthesis with the patched sources.
``make grade-checks`` runs release 1.0's own scripts on the grade's files,
with the crossing premises played at 7.143 ns on the patched sources.

Release 1.3
-----------

Release 1.3 is verified by the same bench, model and cases from the copy
that ``make spare-src`` builds, whose patch moves the bench's and model's ID
version from 0x02 to 0x03 and changes nothing else of either. Sign-off runs
the bench at 7.143 ns, as for release 1.2, and its equivalence and rtl checks
take 1.3's own synthesis and patched sources, spare and revision cells
included.

``make spare-checks`` runs release 1.0's own scripts on 1.3's files and adds
two of its own. ``make spare-check`` reads the routed database's DEF and
fails when a cluster is missing, a master count differs from the plan, a
spare or revision cell is not fixed, a spare input is not on its cluster's
tie cells (or a tie cell has more than 8 loads), a spare output has a load,
the revision pairs are not side by side or read another version than 0x03,
or a standard cell lies more than 200 um (Manhattan) from the nearest
cluster. ``make spare-bad-inputs`` runs it on broken copies of the DEF, each
of which must fail. The four-state bench reads the ID register through the
AXI4-Lite port at its end on every release, and fails on an unknown bit. The
floorplan and scan check confirms that every spare flip-flop and clock gate
is tied off.

Release 1.4
-----------

Release 1.4 is verified from the copy that ``make metal-src`` builds, with
release 1.3's sources and ``eco/output_mute.patch``. The patch teaches the
model CONTROL bit 1 and version 0x04 and adds the mute to the bench. With
mute at 0 every case of release 1.3 plays unchanged. Sign-off allows twelve
runs, so the new run takes the place of ``test=reset_both``, whose reset of
both domains together each ratio run still plays first.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - test=mute
     - the hold case (stops, DRAINING, restarts) and then the segments case (swaps), with about 280 CONTROL writes that set and clear mute at every beat position of a frame and with input-valid gaps, about 95 of them with a frame start inside the write's window (a write on the edge of a frame-start beat and one edge either side), writes without byte strobe 0 mixed in; each case ends with mute set, and the reset that follows must clear it
   * - test=workload
     - as before, with mute toggled about 17 times outside the gap-free window; the figure counts presented beats only, and a withheld frame inside the window fails the run
   * - test=regs
     - as before, with CONTROL read back under all 16 strobe combinations and run kept running while mute changes
   * - test=core_reset
     - as before, with mute set, a core reset inside a withheld frame, CONTROL read as 0 in the first access after it, and the case replayed with every frame presented

The bench cannot see on which core edge the register file performs a CONTROL
write, only the window from the write's handshake to one edge past its
response. It predicts each frame start inside that window as presented or
withheld, and the frame starts seen at the ports narrow the window, so an
inconsistent decision fails. Every presented beat is checked against the
expected stream. Of a withheld frame, the first beat is checked exactly and
the others must appear in order on chan_tdata and chan_tuser, with
chan_tvalid low, before the next frame start. A frame that ends short fails,
and withheld frames are counted. A frame start with chan_tvalid low fails
unless its frame was predicted withheld, which checks at the ports that the
fraction unit raises frame start only with valid, also on netlists.

``make metal-mutants`` runs the bench on six copies of the patched sources,
each with one deliberate bug in the mute (``tests/mute_mutants``): applied
mid-frame, one beat late, not cleared by reset, written under the wrong
strobe, written from the wrong bit and read back at the wrong bit. The mute
run goes first, and every copy fails in it. Two changes cannot be shown at
the ports and are listed in ``tests/mute_mutants/README.rst``: a decision
taken one edge later for every beat of a frame, which equals a write
performed one edge later, and the frame decision's own reset, since the
first beat after a core reset is a frame start, which takes mute itself.

Sign-off's equivalence check compares the final netlist of the metal change
with a new synthesis of the patched sources, and its rtl check compares it
with the patched sources. ``make metal-equiv`` proves the final netlist equal
to the patched sources with the flow's equivalence checker, using release
1.3's synthesis hints, since the change keeps release 1.3's gates.
``make metal-checks`` runs release 1.3's own scripts on 1.4's files. The
four-state bench reads ID and CONTROL at its end on every release. The spare
report (``make metal-check``) names each used spare with its function and
checks that every other spare is still tied, and ``make metal-bad-inputs``
shows it failing on five wrong lists of used cells.

Release 1.5
-----------

Release 1.5 is verified from the copy that ``make power-src`` builds, with
release 1.4's sources and ``power/power.patch``. The patch changes RTL, the
copy's file list, and the version constant from 0x04 to 0x05 in the bench and
in the copy's model (``ID_VALUE`` and its two model tests), since the cases are
generated from the model and read ID. The bench's runs, cases and checks are
release 1.4's, and the power figure comes from the same workload run.

Sign-off's bench, coverage, mutant and gatesim checks run on 1.5's sources and
netlists, and its equivalence check compares the final netlist with a new
synthesis of 1.5's sources. The segments and workload cases hold the delays
7, 8, 4,088 and 4,089, where a word written late or read stale would show
(review row P2).

``make power-mutants`` first runs the twelve bench runs and the memory case on
an unpatched copy, which must pass them all, and then the same runs on nine
copies, each with one deliberate bug (``tests/power_mutants``). Six are
release 1.4's mute bugs written again for the registers ``mute_q`` and
``mute_frame``, and each fails the same runs as in release 1.4. Three break
the delay buffer: a bank that keeps its old word when both addresses move
(``read_one_bank``), a compare on the low 8 of the 9 word address bits
(``compare_eight_bits``), and a first half replaced by an input gap
(``low_half_gap``). The 8-bit compare passes all twelve runs, because no case
moves a bank's address by exactly 256 words, so ``gen_memory_cases.py``
builds a segments case with the sources' own model in which 18 delay steps at
frame starts move the even bank, the odd bank or both by 256 words, input
gaps fall between the halves of 25 words, and two runs start on the words
held from before a stop and a core reset. Every memory bug fails that case.
A forced read dropped after a run start, or after a reset alone, changes no
beat and is listed with its reason in ``tests/power_mutants/README.rst``.

``make power-checks`` runs release 1.3's own scripts on 1.5's files: the scan
shift through all eight chains, the four-state run on the final netlist with
the ID and CONTROL reads, the skew report, the model loop, the bank read, the
floorplan and scan check, the crossing premises at 7.143 ns, the views'
read-back and the excepted endpoints, with the spare report for 38 tied
clusters and the comparison of the abstract with release 1.4's by pin name.

Release 1.6
-----------

Release 1.6 is verified from the copy that ``make single-port-src`` builds,
with release 1.5's sources and ``single_port/single_port.patch``. The patch
changes the delay buffer, its SRAM wrapper, the file list, the spare count
and the version constant from 0x05 to 0x06 in the RTL, the bench and the
copy's model. The bench's runs, cases and checks are release 1.5's, and every
bench run of the sources also runs the write register's assertion, which
stops the simulation if a word is loaded while the last one still waits.

Sign-off's bench, coverage, mutant and gatesim checks run on 1.6's sources and
netlists, and its equivalence check compares the final netlist with a new
synthesis of 1.6's sources (run 31: 6 of 6 items passed). Sign-off's mutant
runs simulate the design without the assertion, so its survivor 95, the odd
bank's write register also loading on the first half of a word, is caught
only by the assertion in the bench runs (``load_on_first_half.patch``). Its
stale word goes to the word being filled, which no delay reads, and the right
word then overwrites it, so no beat changes.

The twelve bench runs hold each waiting word one cycle at most, never read a
bank on three consecutive pairs and make no write-through, as a count in the
RTL showed. ``tests/single_port/gen_memory_cases.py`` therefore builds a
segments case from the bank-access rule with the sources' own model. Its
frames take every delay residue modulo 8 (48 to 64 frames each), 11 frames
at delay 8 and 12 at 4,088, segment swaps at the start of consecutive
frames including the three-read sequences of review row D1, and input-valid
gaps next to waiting writes. The generator replays the rule over the case
and fails unless each kind of event occurs at least four times. The count in
the RTL agrees with the replay: waits of one, two and three cycles (372, 19
and 5 words), 10 write-throughs and 66 waiting words written in an input gap.
Releases 1.5 and 1.6 both pass the case.

``make single-port-mutants`` first runs the twelve bench runs and both memory
cases (release 1.5's and 1.6's) on an unpatched copy, which must pass them
all, and then the same runs on 15 copies, each with one deliberate bug. Seven
are in ``tests/single_port``:

.. list-table::
   :header-rows: 1

   * - Bug
     - First failed by
   * - a waiting word dropped when a read holds it back (``dropped_write``)
     - the mute run, and five other runs
   * - a waiting word written ahead of a due read of another word (``write_ahead``)
     - the mute run, and five other runs
   * - a write-through that returns the old word (``through_old_word``)
     - the single-port memory case alone
   * - a word given up after two cycles of waiting (``give_up``)
     - the single-port memory case alone
   * - a free-cycle write that also needs an address match (``free_slot_and``)
     - the assertion, in nine runs; three more fail on an x beat first
   * - the odd bank's register loaded on a word's first half (``load_on_first_half``)
     - the assertion, in the workload, segments and single-port runs, the three tried
   * - a first half replaced by an input gap (``low_half_gap``, written again for 1.6)
     - the mute run, and ten other runs

The other eight are release 1.5's mute and memory bugs that apply to 1.6
unchanged, and each fails the same runs as on release 1.5.
``compare_eight_bits`` is still caught only by release 1.5's memory case,
which is why both cases run. ``tests/single_port/README.rst`` gives each bug's
first failure.

``make single-port-checks`` runs release 1.5's own scripts on 1.6's files: the
scan shift through all eight chains, the four-state run on the final netlist
with the ID and CONTROL reads, the skew report, the model loop, the bank read,
the floorplan and scan check, the crossing premises at 7.143 ns, the views'
read-back and the excepted endpoints, with the spare report for 34 tied
clusters and the comparison of the abstract's size and pin order with release
1.5's, which fails on three broken copies and on an area bound 1 um2 under
the abstract's.

Release 1.7
-----------

Release 1.7 is verified from the copy that ``make mbist-src`` builds, with
release 1.6's sources and ``mbist/mbist.patch``. The patch adds the
sequencer, the compares, the test arms and the three registers to the RTL,
the registers, the test's length and contents, the refusals and the resets'
effects to the copy's model, and the self-test to the copy's bench. The
version changes from 0x06 to 0x07 in all three.

The bench keeps its twelve runs and adds the fault-free self-test to five of
them, so that sign-off's bench, gate, coverage and mutant runs reach the new
logic. The workload run, whose activity gives the power figure, is
unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Self-test checks
   * - regs
     - reset values; writes that start nothing; SLVERR for writes to MBIST_STATUS and MBIST_FAIL and for a start in WAIT_START and in RUNNING; during a test, SLVERR for a second start, a CONTROL write that sets run and a table read and write, with no effect, while a CONTROL write with run clear and a coefficient write succeed; a full test that passes, with done bounded to the specification's cycle; table words read back as ``a[2] xor a[0]``
   * - core_reset
     - a core reset after a test and one halfway through a test, each followed by a read in the first cycle after the reset, with busy, done and MBIST_FAIL at 0; a new test that passes
   * - axi_reset
     - an AXI reset cuts a status read halfway through a test, which then ends on time and passes
   * - segments
     - a test before the case, a table read-back, the tables written again, then the whole case bit-exact, with the banks holding the test's pattern instead of zeros
   * - ratio (three clock ratios)
     - the regs, core_reset and axi_reset checks at each ratio

No port shows the core cycle in which a transfer is performed, so the bench
narrows, from the register crossing's two-flop synchronizers, the start
edges that agree with every status read, and times one read on each side of
the allowed done edge. The window is three to five core edges at 17.391 ns,
two at 8.695 ns and about fifteen at 61.3 ns. The twelve runs take about 8 s
together in Verilator.

Sign-off's checks pass on 1.7's sources and netlists (run 34): bench, gate
simulation on the synthesized and final netlists, coverage (98.6% of lines,
98.4% of branches) and mutants (28 of 30, and 18 of 20 in control logic).
Four mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``u_rotator.r_run_start`` stuck at 0
     - as in every release at TAPS = 3 (above)
   * - ``u_fraction.u_compare_0`` encoder tree, a bit stuck at 0
     - in the fail path, which a fault-free macro cannot show; applied by hand as bit 31 leaving the table compares' tree (``tests/mbist/bugs/survivor_encoder_bit.patch``), it passed the first fault run and is caught by a case added for it, a table word that fails in bits 3 and 31
   * - ``u_delay.second_half`` stuck at 1 in the odd bank's load
     - release 1.6's survivor 95, caught only by the write register's assertion, which sign-off's mutant runs leave out (``load_on_first_half.patch``)
   * - ``!table_read`` stuck at 1 in ``ack_q``
     - release 1.0's early table acknowledge (above)

The fault run (``make mbist-faults``) compiles a fault bench around the
design with the project's model of the macro, ``tests/mbist/fault_sram.v``,
in place of the kit's, and runs 37 cases, each with its faults chosen per
macro by plusarg: stuck-at 0 and 1, transitions up and down, couplings in
each direction and address-decoder faults on every macro, the review's
coupling (found first in element 3 at address 100), two bits in one word,
two macros failing on one read, an earlier read of a higher macro, a
checkerboard-only fault, all four macros at once, and a coupling that March
C- cannot find. Every result equals ``tests/mbist/predict.py``'s March C- on
the same faults and the first failure worked out by hand, and one more run
with a wrong expectation must fail.

``make mbist-bugs`` applies seven deliberate bugs to copies of the sources,
and the fault run fails on each while the unpatched copy passes: an element
skipped, a descending element run upwards, one compare bit ignored, a fail
bit that is not sticky, a start taken outside HELD, the test arm left on
after done, and the survivor above. The copy's bench catches the start
outside HELD and the arm left on as well. ``make mbist-mutants`` runs release
1.6's bank bugs on 1.7's sources against the twelve bench runs and both
memory cases. Fourteen apply and each is caught as on release 1.6.
``write_ahead.patch`` no longer applies, since the arm moved the bank's
address pin into a multiplexer, and it is left out. The test arm bypasses the
write register, so the fault run catches none of these bank bugs.

``make mbist-checks`` runs release 1.6's own scripts on 1.7's files, with the
table read beside the bank read, and compares the abstract's size and every
pin's shapes with release 1.6's (``tests/abstract/lef_same.py``), which fails
on four broken copies.

Release 1.8
-----------

Release 1.8 is verified from the copy that ``make retention-src`` builds,
with release 1.7's sources and ``retention/retention.patch``. The patch adds
the pause to the RTL, the pauses and their exact cycles to the copy's model,
and paused tests to the copy's bench, and changes the version from 0x07 to
0x08 in all three. The model's own tests add eight cases of the pause: both
pauses with long waits, a resume in the first paused cycle, a resume one
cycle before a pause, resumes outside a pause, the refusals while paused, a
core reset and an AXI reset during a pause, and a start without the pause bit
after a paused test.

The bench keeps its twelve runs and adds paused tests to three of them, and
so to the three ratio runs, which play those three in turn. Their time limits
go up to 800 us (regs, core_reset, axi_reset) and 3,000 us (ratio). The
workload run is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Pause checks
   * - regs
     - a resume in HELD, in the running part of an unpaused test and after done, each OKAY with no effect; a paused test whose first pause is resumed at once and whose element 1 takes a resume that does nothing; in the second pause, SLVERR with MBIST_STATUS still 0x5 for a start, a start with resume (0x5), a paused start (0x3), a CONTROL write with run set, a table read and write and a write to MBIST_STATUS; a wait of 3,000 core cycles, the resume, done bounded to R2 + 8,707 and the tables' pattern; then a start without the pause bit that runs to done with no pause
   * - core_reset
     - a core reset in the first pause, with MBIST_STATUS and MBIST_FAIL 0 in the first access after it, a resume that does nothing, and a new test that passes
   * - axi_reset
     - an AXI reset that cuts a status read in the first pause; the test stays paused through 3,000 more core cycles, and the two resumes complete it on time
   * - ratio (three clock ratios)
     - the regs, core_reset and axi_reset checks at each ratio

The bench sees the ports alone. As for release 1.7, it bounds each change of
MBIST_STATUS, each start and each resume to a window of core edges from the
crossing's synchronizers, and checks that every status read agrees with the
predicted cycles. A resume is sent to fall on the first edge that agrees with
the start of its pause. When its window reaches ahead of the pause, a status
read tells whether it acted, and a resume that did not act is taken as early
and sent again. A design that ignores a resume in the first paused cycle
therefore passes the bench. This is a weakness of the bench, and the fault
run's exact case below covers it.

Fault run
~~~~~~~~~

``make retention-faults`` runs the fault run of ``tests/retention``. Its bench
(``retention_tb.sv``) drives the test through the register port around
release 1.7's model of the macro, which now also takes retention faults (a
cell that takes 0 or 1 once it has gone unwritten for more than T core
cycles) and counts each macro's accesses, in all and while paused. Every
result is compared with ``predict_retention.py``, which runs March C- on the
same faults at the bench's pause cycles, and with the first failure worked
out by hand. On the sources the bench checks the exact cycles of the
specification (first pause in cycle 513, paused reads 0 from R + 1, second
pause from R1 + 1,025, done from R2 + 8,707 or 10,243), and with
``+force_resume`` it performs each resume in an exact cycle on the register
file's resume strobe. The run plays release 1.7's 37 cases without the pause
bit, each with done in cycle 10,243, and 22 cases of its own:

.. list-table::
   :header-rows: 1

   * - Cases
     - Result
   * - retention faults with T of 4,000 on each macro, at 0 and at 1, holds of 5,000 cycles
     - found in element 1 (a lost 0) or element 2 (a lost 1) with macro, address and bit; missed without the pause and with holds of 1,000, which the run reports as expected misses
   * - the longest waits of the unpaused test
     - at 0, T of 2,044 found in element 3 and 2,045 missed; at 1, T of 1,022 found in element 2 and 1,023 missed
   * - a first pause around a retention time of 3,000 (forced resumes)
     - found with R1 of 3,001, missed with R1 of 3,000
   * - access counts, unpaused and paused
     - 10,240 accesses a macro, none while paused
   * - a resume in the first cycle of each pause (forced)
     - R1 513, R2 1,538, done from 10,245
   * - the same with a second pause of 3,000 cycles (forced)
     - R2 4,538, done from 13,245
   * - a resume forced in cycle 512, one cycle ahead of the first pause
     - the pause still comes in cycle 513
   * - a start without the pause bit after a paused test
     - no pause, done from 10,243
   * - a core reset in the first pause, then an unpaused test
     - paused and MBIST_STATUS 0 after the reset, 10,240 accesses a macro in the next test
   * - release 1.7's review coupling and a stuck-at cell in a paused test
     - as without the pause

One more run gives the bench the fault-free result for a retention fault
that a paused test finds, and must fail. The 60 simulations take about 3.5 s.
``make retention-faults-netlist`` runs the 55 cases without forced resumes on
the final netlist, with paused taken from ``u_spare[11].u_ff_1``. There the
cycles of the start and of done are not checked, while the pauses, the second
pause 1,025 cycles after the first resume and the access counts are. Every
case passes on the final netlist and on a netlist of synthesis alone, and a
netlist synthesized from a copy with ``access_while_paused.patch`` fails the
paused access case with 682 accesses on each macro while paused.

Deliberate bugs
~~~~~~~~~~~~~~~

``make retention-bugs`` (``tests/retention/run_retention_bugs.py``) applies
each patch of ``tests/retention/bugs`` and each of release 1.7's bugs that
still applies to a fresh copy of the sources, and the fault run must fail on
every copy after the unpatched copy has passed.

.. list-table::
   :header-rows: 1

   * - Bug
     - Caught by
   * - a third pause, after element 0 of the checkerboard (``pause_on_checkerboard``)
     - every paused case that runs to done
   * - the pauses after elements 1 and 2 (``pause_element_late``)
     - every paused case, with the first pause in cycle 1,537 and a lost 0 found in element 3
   * - test_read not gated by paused (``read_while_paused``)
     - every paused case that runs to done, where the compares take a read in each paused cycle and every macro fails
   * - neither test nor test_read gated by paused (``access_while_paused``)
     - the four paused cases that count accesses to done, for instance 682 accesses a macro while paused
   * - a start without the pause bit that keeps an earlier request (``request_kept``)
     - the start without the pause bit after a paused test, alone
   * - paused not cleared by a core reset (``paused_not_reset``)
     - the core reset in a pause, alone
   * - a resume outside a pause kept for the next pause (``resume_remembered``)
     - the resume forced in cycle 512, alone
   * - a resume in the first paused cycle ignored (``resume_first_cycle_ignored``)
     - the four cases with forced resumes, for instance "resume performed in cycle 513, still paused in cycle 514"
   * - release 1.7's ``arm_after_done``, ported to 1.8's lines (``ported_arm_after_done``)
     - the table checks after the test
   * - release 1.7's ``element_skipped``, ported (``ported_element_skipped``)
     - every case, with done from cycle 9,219

Five of release 1.7's seven bugs (``compare_bit_ignored``, ``descending_up``,
``fail_not_sticky``, ``start_outside_held`` and ``survivor_encoder_bit``)
apply unchanged and are caught as on release 1.7. ``element_skipped`` and
``arm_after_done`` no longer apply, since release 1.8 changed the lines that
they edit, and they are carried as the two ported patches.

Netlist checks
~~~~~~~~~~~~~~

In release 1.7's netlist the macros' enables can be driven from the stepping
register without the strobe nets, so gating the strobes alone would leave
the macros accessed during a pause. ``make retention-idle``
(``flow/retention_idle.py``) therefore finds, by function on the final
netlist, every endpoint that the stepping register reaches: each macro's
A_MEN, A_REN and A_WEN, the 36 A_ADDR, 128 A_DIN and 64 A_BM bits whose cone
holds it, and 18 register inputs, 258 endpoints in all. With paused set, each
must take the same value with the stepping register at 1 as at 0, over every
assignment of its cone's other inputs (2,000 random ones above 12 inputs).
All 258 pass on the final netlist. On release 1.7's final netlist, with busy
standing in for paused, 255 fail, and the target fails unless they do.

Sign-off's equivalence reference is release 1.7's synthesized netlist with
the metal stage's edits replayed on it. The stage (``flow/retention.tcl``)
finds its objects by function with ``flow/retention_query.py`` and writes
each logical edit (98 for the final layout) to ``metal/edits.txt``.
``flow/retention_replay.tcl`` replays them with clock and reset pins on their
roots, scan links left out and the used spares' scan pins tied. Sign-off's
equiv compares the final netlist with that reference, and its rtl check the
final netlist with the patched RTL.

Sign-off's coverage on release 1.8 is 98.6% of lines and 98.4% of branches,
and its mutants 93.3%, 95% in control logic (run 38). Three mutants survive,
all as on release 1.7: ``u_rotator.r_run_start`` stuck at 0, bit 31 leaving
the table compares' tree (mutant 14, caught by the fault run's
``two_bits_top`` case through ``survivor_encoder_bit.patch``, which the
retention bug run applies to release 1.8's sources), and ``!table_read``
stuck at 1 in the acknowledge (the early table acknowledge). Two of the
drawn mutants sit in the pause logic, the request's D stuck at 0 and the
resume decode stuck at 0, and the axi_reset run catches both. ``make retention-checks`` runs release 1.7's own
scripts on release 1.8's files, with the idle check, the spare report and its wrong
inputs, the mask-layer XOR, the abstract against release 1.7's and the fault
run on the final netlist.

Release 1.9
-----------

Release 1.9 is verified from the copy that ``make reset-src`` builds, with
release 1.8's sources and ``reset/reset.patch``. The patch changes the
snapshot's select, the core reset synchronizer and the SRAM wrappers' A_MEN,
and the version to 0x09 in the RTL, the copy's model and the copy's bench.
The model already gave the held terms outside RUNNING.

Own bench
~~~~~~~~~

``tests/reset`` is a bench of its own around the patched sources, written
from the interface and the specification, with five cases. ``make
reset-tests`` runs it on release 1.9's sources, where every case must pass,
and on release 1.8's, where every case must fail. A case that does not build
or run counts as an error there, never as an expected failure.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
     - Release 1.8
   * - snapshot_held
     - a segment armed in HELD with the input stopped at a frame start past its count: the snapshot gives the held terms, STATUS.armed stays 1, no swap
     - fails: the armed segment's D0 and P0
   * - snapshot_wait
     - the same in WAIT_START, then the run start at that count with the segment's terms
     - fails: the armed segment's D0 and P0
   * - snapshot_drain
     - a snapshot in RUNNING before the swap (the segment's D0 and P0) and in DRAINING and HELD after a stop (the held terms)
     - fails in DRAINING
   * - reset_running
     - core_rst_n falls at 20 offsets across a core_clk cycle in traffic, with both tables read on every beat; no input of the output stage and no A_MEN, A_REN, A_WEN or A_ADDR of the four macros changes between a falling edge and the next rising edge, nor anywhere but on a rising edge; every new run repeats the first run's 96 beats
     - fails at every offset
   * - reset_table_write
     - core_rst_n falls at 24 points around the edge that performs a table write; the same two rules, the word holds the old or the new value and the new one if the write answered OKAY, every other word is kept
     - fails at every point

Zero-delay simulation shows release 1.8's fault at the instant core_rst_n
falls, so the bench finds it without delays. Release 1.9's layout is held to
the same rule by ``make reset-timing``, below.

Sign-off's bench
~~~~~~~~~~~~~~~~

The copy's bench judges the channel output from the third edge of a core
reset, since the chan_* registers now take the reset on the third rising
edge that samples core_rst_n low, and refuses a beat after that edge. The
regs run takes two more snapshots: in HELD at count 48, a frame start past
the armed segment's count, and in WAIT_START at the same count, each of which
must give the held delay and phase. Release 1.8's RTL fails the regs run on
both.

Reset timing
~~~~~~~~~~~~

The synchronized reset asserts just after a core_clk edge, and the registers
that it clears change through their clear arcs, which static timing leaves
out by default. ``make reset-timing`` (``flow/reset_timing.tcl``) therefore
times the reset as data from the synchronizer's second stage into each
macro's A_MEN and each chan_* register's D, at both corners on the final
netlist and parasitics, and fails on a path that is missing or misses setup
or hold. The macro's Liberty checks A_WEN, A_REN and A_ADDR only while A_MEN
is high. The script then reports, without judging, the paths through the
clear arcs. The same script fails with 6.5 ns of setup uncertainty on
core_clk, and on release 1.7's final netlist, whose reset reaches no A_MEN as
data.

Sign-off's coverage on release 1.9 is 98.6% of lines and 98.4% of branches,
and its mutants 93.3%, 95% in control logic (run 44). The survivors are
release 1.8's three: ``u_rotator.r_run_start`` stuck at 0, bit 31 leaving the
table compares' tree (caught by the fault run's ``two_bits_top`` case, which
``make reset-bugs`` runs on release 1.9's sources through
``survivor_encoder_bit.patch``), and ``!table_read`` stuck at 1 in the
acknowledge. One drawn mutant fell in the changed logic,
``u_core_reset.stage1_q`` stuck at 1, and the hold run catches it; none fell
in the snapshot's select or the A_MEN gates, which the bench of
``tests/reset`` covers. ``make reset-checks`` runs release 1.7's own
scripts on release 1.9's files, with the reset timing, the spare report with
the two used flip-flops, the abstract against release 1.7's and the fault
run's access count on the final netlist. The messages of ``make reset-bugs``
name release 1.8's sources, since its runner was written for them; it runs
on release 1.9's.
