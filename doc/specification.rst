Agrigento-CHAN specification
============================

Agrigento-CHAN is the coarse channelizer of one polarization in the VLBI
digital backend. It takes 230 MS/s of 4-bit complex samples from the
downconverter, removes the integer and fractional model delay and the fringe
phase, splits the band into 16 critically sampled channels and sends two
channel samples per cycle to the formatter. The formatter's 144-bit frame bus
crosses the block from north to south through two register stages.

The block is hardened flat as one level, ``agrigento_chan``, in IHP SG13G2 at
115 MHz, and at 140 MHz (280 MS/s) in release 1.2, which has release 1.1's
logic and outline, in release 1.3, which adds spare cells and an ID version
set in metal, in release 1.4, which adds an output mute in metal, in
releases 1.5 and 1.6, laid out again for less power and for a smaller slot,
in release 1.7, which adds a built-in self-test of the SRAM macros, and in
release 1.8, which adds a data-retention pause to that test in metal. The
crossing bound of one core_clk period follows the release's period.
It contains about 32,000 placed cells and four SRAM macros. Ports and
registers are specified in :doc:`interface`, and the floorplan, power grid and
budgets in :doc:`implementation`. This document gives the function, the number
formats, the clocks and resets, and the macros.

The RTL is frozen at commit e1ad202, with TAPS = 3. From then on, an RTL
change needs a reason from a report, a review or a failing test, recorded in
``runs/``.

Release 1.0 is the frozen design. A later functional change is made as an ECO
on release 1.0's routed database. The frozen RTL, constraints and scripts stay
as they are, so make still rebuilds release 1.0's database. The change to the
RTL, the reference model and the tests is one patch in ``eco/``, which make
applies to a copy of the sources. The ECO itself is a scripted stage on the
routed database, and it is signed off by a configuration of its own with the
same limits, a frozen-layout table and its own targets. Release 1.1 adds the
full-scale count (CLIP_COUNT in :doc:`interface`) in this way.

Release 1.4 adds the output mute (below) to release 1.3's routed layout with
spare cells and metal alone. Its two registers are spare flip-flops of
release 1.3 and keep their spare names. ``u_spare[16].u_ff_0`` holds
CONTROL.mute, and ``u_spare[36].u_ff_0``, clocked through
``u_spare[36].u_cg``, holds the frame decision. The release's RTL patch
instantiates them by these names, so the patched RTL, its synthesis and the
changed layout contain the same registers.

Release 1.8 adds the data-retention pause of the memory self-test (below) to
release 1.7's routed layout in the same way. Its two registers are the spare
flip-flops of cluster 11 of release 1.7: ``u_spare[11].u_ff_0`` holds the
pause request and ``u_spare[11].u_ff_1`` holds paused. Both take the
sequencer's gated clock and the core reset of the sequencer's registers.

Data path
---------

Data flows west to east through the units below. Every stage carries a valid
bit with its data and changes its state only on a valid cycle, so a gap in the
input stream passes through as a gap, and the throughput is two samples per
valid input cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - u_input
     - chan_input
     - port registers of the stream input, sample count
   * - u_model
     - chan_model
     - delay and phase polynomials, segment swap, per-frame integer delay and delay bin
   * - u_delay
     - chan_delay_buffer
     - write and read addressing of the two 2P banks, read capture, bank multiplexer
   * - u_rotator
     - chan_rotator
     - two lanes of fringe rotation
   * - u_pfb
     - chan_pfb
     - 16-branch polyphase filter, ``TAPS`` taps per branch
   * - u_fft
     - chan_fft
     - 16-point FFT, 2-parallel radix-2 pipeline
   * - u_fraction
     - chan_fraction
     - per-channel fractional delay and calibration phase from the two 1P tables
   * - u_output
     - chan_output
     - port registers of the channel stream
   * - u_frame_bus
     - chan_frame_bus
     - two register stages of the formatter's frame bus
   * - u_regs
     - chan_regs
     - register file in core_clk
   * - u_bridge
     - chan_axil_bridge
     - AXI4-Lite slave in axi_clk, request and acknowledge into core_clk

Kit cells stand only behind wrappers: ``chan_sram_2p`` and ``chan_sram_1p``
(the SRAM macros, with A_DLY and B_DLY tied to 1 and the BIST inputs tied
inactive), ``chan_clock_gate`` (sg13g2_slgcp_1, test enable from scan_en),
``chan_sync`` (two-flop synchronizer) and ``chan_reset_sync``.

Notation
~~~~~~~~

Samples are numbered by the sample count ``n`` (see below). ``rne(x / 2^k)``
is division by a power of two rounded to the nearest integer, with ties to the
even integer. ``sat_w(x)`` limits ``x`` to the range of a ``w``-bit two's
complement number. ``bitrev3(j)`` reverses the three bits of ``j``. All
arithmetic is exact integer arithmetic unless a width is given, in which case
the result is taken modulo ``2^width``.

Sample count and frames
~~~~~~~~~~~~~~~~~~~~~~~

The input stream carries two samples per valid cycle. The sample count ``n``
is 48 bits wide. It is cleared by a core reset and then advances by two on
every valid input cycle, whatever the run state, so it stays tied to the input
stream across holds and runs. Sample 0 of a valid cycle has the even count
``n`` and sample 1 has ``n + 1``. A frame is 16 samples with the counts
``16m`` to ``16m + 15``, and its first sample is the frame start.

Samples that arrive while the core is in reset are neither counted nor
stored. Both polarizations of the chip count from the release of their core
resets, so their counts agree when the resets are released together.

Run states
~~~~~~~~~~

The datapath is in one of four states, reported in STATUS.state.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Datapath
   * - HELD
     - 0
     - accepts no samples; tables and filter coefficients may be accessed
   * - WAIT_START
     - 1
     - accepts no samples; waits for the frame start of the armed segment
   * - RUNNING
     - 2
     - accepts every valid input pair
   * - DRAINING
     - 3
     - accepts no samples; pushes internal zero pairs until the pipeline is empty

A core reset enters HELD. Writing CONTROL.run = 1 in HELD enters WAIT_START.
In WAIT_START, the first frame start whose count ``C`` satisfies
``C >= SEG_COUNT`` of an armed segment performs a segment swap (below) and the
run starts there: the pair with count ``C`` is the first one accepted.
Writing CONTROL.run = 0 in WAIT_START returns to HELD at once.

Writing CONTROL.run = 0 in RUNNING stops the run at once: no pair presented
more than three core cycles after the write is performed is accepted. If that leaves the current frame unfinished, the frame is discarded:
the drain completes it with zero pairs, and none of its channel samples leaves
the block. The drain then pushes zero pairs until every complete frame has
left the channel output, and the state becomes HELD. Zero pairs are not
counted, do not step the model, are not written to the delay buffer and give
no output. HELD is reached at most 64 core cycles after the write is
performed, whether or not the input stream is still valid.

When the drain ends, the state becomes WAIT_START if CONTROL.run is then 1,
and HELD if it is 0. The state after a run start is RUNNING.

A run start clears the filterbank history and the delay buffer's written
state. Positions written before the run start read as zero in the new run.

Model unit
~~~~~~~~~~

The model unit steps a quadratic delay polynomial and a quadratic phase
polynomial in forward differences. Each polynomial has three terms, and each
term has its own binary point, so that the largest geocentric delay rate
(about 3.2e-6 s/s) and acceleration (about 1.1e-10 s/s^2) keep many
significant bits up to 86 GHz sky frequency.

.. list-table:: Programmed terms (48 bits each)
   :header-rows: 1

   * - Term
     - Register
     - Format
     - Unit
     - Range
   * - delay ``D0``
     - SEG_DELAY
     - unsigned, 12 integer and 36 fraction bits (LSB 2^-36)
     - sample
     - 0 to 4096
   * - delay rate ``D1``
     - SEG_DRATE
     - two's complement, LSB 2^-56, no integer bits
     - sample per sample
     - +-2^-9
   * - delay acceleration ``D2``
     - SEG_DACCEL
     - two's complement, LSB 2^-80
     - sample per sample^2
     - +-2^-33
   * - phase ``P0``
     - SEG_PHASE
     - unsigned fraction of a turn (LSB 2^-48)
     - turn
     - 0 to 1
   * - phase rate ``P1``
     - SEG_PRATE
     - two's complement, LSB 2^-56
     - turn per sample
     - +-2^-9
   * - phase acceleration ``P2``
     - SEG_PACCEL
     - two's complement, LSB 2^-80
     - turn per sample^2
     - +-2^-33

The accumulators keep every fraction bit down to 2^-80.

.. list-table:: Accumulators
   :header-rows: 1

   * - Accumulator
     - Width
     - Format
     - Loaded at a swap with
   * - ``d`` (delay)
     - 92
     - unsigned, 12 integer bits, LSB 2^-80, modulo 4096 samples
     - ``D0 * 2^44``
   * - ``d1`` (delay rate)
     - 72
     - two's complement, LSB 2^-80
     - ``D1 * 2^24``, sign-extended
   * - ``d2``
     - 48
     - as D2
     - ``D2``
   * - ``p`` (phase)
     - 80
     - unsigned, LSB 2^-80, modulo one turn
     - ``P0 * 2^32``
   * - ``p1``
     - 72
     - two's complement, LSB 2^-80
     - ``P1 * 2^24``, sign-extended
   * - ``p2``
     - 48
     - as P2
     - ``P2``

The accumulators hold the values for the even sample ``n`` of the next pair.
Each accepted pair steps both polynomials by two samples:

.. code-block:: text

   d  <- (d  + 2*d1 + d2)  mod 2^92      p  <- (p  + 2*p1 + p2)  mod 2^80
   d1 <- (d1 + 2*d2)       mod 2^72      p1 <- (p1 + 2*p2)       mod 2^72

with ``d1``, ``d2``, ``p1`` and ``p2`` sign-extended to the accumulator's
width. A swap at a frame start replaces all six terms in the same cycle, so
the pair at the swap count uses the new segment's ``D0`` and ``P0`` exactly.
A cycle that accepts no pair holds them. The model advance is one cycle by
architecture, so this step, the swap and the hold form one loop that ends in
registers.

The quantities that the datapath uses are taken from the top 48 bits of the
accumulators:

* delay of sample ``n`` (even): ``D(n) = d[91:44]`` (12.36 format);
  integer delay ``I = d[91:80]``; delay bin ``B = d[79:74]``, the top six
  fraction bits.
* phase of sample ``n`` (even): ``P(n) = p[79:32]``; phase of sample ``n + 1``:
  ``P(n + 1) = (p + p1)[79:32]``, computed modulo 2^80 in a later stage.
* rotator phase index of a sample: the top 10 bits of its phase,
  ``P[47:38]``, by truncation.

The integer delay ``I_m`` and the delay bin ``B_m`` of frame ``m`` are those
of the frame start ``16m``. Every sample of a frame is read at ``I_m`` and
corrected with ``B_m``, so an integer step inside a frame takes effect at the
next frame start. Since ``|D1| < 2^-9``, the integer delay changes by at most
one between frame starts.

Segment swap
~~~~~~~~~~~~

The next segment is written to SEG_DELAY .. SEG_PACCEL and SEG_COUNT and
armed by SEG_CTRL.arm. An armed segment swaps in at the first frame start,
while RUNNING or at a run start, whose count ``C`` satisfies
``C >= SEG_COUNT`` (48-bit unsigned compare). If ``C > SEG_COUNT`` the swap
is late, and FLAGS.swap_late is set. SEG_COUNT bits 3:0 read as zero, so a
swap always falls on a frame start. After the swap the segment is no longer
armed and SWAP_COUNT increments by one. While a segment is armed, writes to
the SEG registers complete with SLVERR and have no effect, and a second arm
has no effect. SEG_CTRL.cancel disarms. No swap takes place in HELD or
DRAINING; a segment armed then stays armed.

Delay buffer
~~~~~~~~~~~~

Two RM_IHPSG13_2P_512x32_c2_bm_bist macros hold 1,024 words of four samples,
4,096 samples in all. The sample with count ``n`` is written to position
``n mod 4096``: word ``w = (n div 4) mod 1024``, byte ``n mod 4`` (I in the
low nibble), in bank ``w mod 2`` at address ``w div 2``. Port A writes each
accepted pair into one half of its word with the bit mask. Port B of each bank
reads one word on every accepted cycle, the two banks together reading the
words ``w0`` and ``w0 + 1`` that hold the pair's two read positions.

The pair with counts ``n`` and ``n + 1`` of frame ``m`` is read at the
positions ``n - J_m`` and ``n + 1 - J_m``, where ``J_m`` is the integer delay
clamped to the buffer's range:

.. code-block:: text

   J_m = min(max(I_m, 8), 4088)

When ``I_m`` lies outside 8 to 4088, FLAGS.delay_clamp is set. The bounds
follow from the pipeline, which reads a pair's words in the cycle in which it
writes that pair: a delay of 6 or less would read the word being written, and
4,093 or more a word already overwritten; one sample of margin at the low end
and four at the high end remain.

A read position earlier than the run start reads as zero: the delayed sample
of count ``n`` is zero when ``n - J_m < S``, with ``S`` the count of the run
start.

Memory access (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the delay buffer accesses its banks less often, with the same
samples at its output on every cycle that carries a pair.

Each word is written once, as a whole, in the cycle in which release 1.4 wrote
its second half. The first half waits in a 16-bit holding register
(``low_half``), loaded by the accepted pair with ``n mod 4 = 0``, and goes to
the macro's data pins straight from it. The holding register loads again no
earlier than the edge that writes, so no word reaches the macro later than in
release 1.4 and the bounds of ``J_m`` stay as above. A first half whose second
half is not accepted in the same run is never written. Its samples are older
than the next run start and read as zero.

Each bank is read only on an accepted pair whose word address for that bank
differs from the bank's last read address, or on the first accepted pair after
a reset or a run start. The compare works on the address registers at the
macro pins, ahead of the macro. Between reads the macro holds the last word on
its read data (its model does so while REN is low), and the capture register
behind it loads only in the cycle after a read. At two samples per cycle a
bank's address moves on every fourth pair, so a bank takes about a quarter of
release 1.4's reads.

The held word stays valid until the bank's address moves. A delay step,
segment swap or fractional carry that keeps both word addresses reads the same
words again, and no write reaches them in between, since between 8 and 4,088
samples of delay the word written is at least two words from either word read.
A word held across a run start only gives samples from before the start, which
read as zero, and the first pair after a reset or a run start reads both banks
anyway, since the address registers have no reset.

The sample, product and phasor pipelines of the delay buffer and the fraction
unit load only with their stage's valid. Between beats they hold the last
beat's values, so chan_tdata and chan_tuser on cycles with chan_tvalid low
differ from release 1.4's. The channel phase tables are still read on every
lookup.

Single-port banks (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 each bank is a single-port macro, which reads, writes or idles
in each cycle. Reads keep release 1.5's decision, cycle and capture, so the
read data and the samples at the output are unchanged. Each bank has a write
register (a 32-bit word, its 9-bit word address and a waiting flag), loaded by
the accepted pair that completes a word of that bank, in the cycle in which
release 1.5 wrote it. The access of a bank in a cycle follows the write
register and the read decided on the pair before:

.. list-table::
   :header-rows: 1

   * - Read due
     - Write waiting
     - Access
   * - yes
     - no
     - read (MEN, REN)
   * - no
     - yes
     - write of the waiting word (MEN, WEN)
   * - yes
     - yes, another address
     - read, and the write keeps waiting
   * - yes
     - yes, the read address
     - write-through (MEN, WEN, REN): the macro writes the word and returns it
   * - no
     - no
     - idle, MEN low

MEN is never driven without a read or a write. The address, data and enable
multiplexers in front of the macro are driven from registers in the cycle of
the access.

A word of the even bank completes on the pair with ``n mod 8 = 2``, and one of
the odd bank on the pair with ``n mod 8 = 6``, so each bank loads its write
register on every fourth accepted pair. While the delay moves smoothly a bank
is read on every fourth pair too, and a write waits at most one cycle. A
segment swap or a delay step at a frame start can read one bank on three
consecutive pairs. With ``J`` at 14 through frame ``F - 1`` and 18 from frame
``F``, the odd bank completes a word on the pair with ``n = 16F - 2`` and is
read on that pair and on the pairs with ``n = 16F`` and ``16F + 2``, each time
at another address. The word then waits three cycles and is written in the
fourth. No bank is read on four consecutive pairs, since ``J`` changes only
at a frame start and between changes a bank's address moves on every fourth
pair. The next word of the same bank completes no earlier than the fourth
accepted pair after, whose edge ends that cycle. The write register is therefore never loaded while its word
still waits. A cycle without an accepted pair has no read due, so an
input-valid gap only shortens a wait. The even bank's words complete on the
pairs with ``n = 16F - 6`` and ``16F + 2``, outside or at the end of such a
run of reads, and wait at most one cycle.

A read of a waiting word is a write-through. It takes a wait and a swap into
the smallest delays: the odd bank's word completed at ``n = 16F - 2`` is read
on the pair with ``n = 16F`` when ``J`` is 8 from frame ``F``, and on the pair
with ``n = 16F + 2`` when ``J`` is 8 to 10. At a steady delay of 8 a word is
first read three pairs after it completes and has been written by then. The
bounds of ``J_m`` stay as in release 1.5. A core reset clears the waiting
flag, and a word not yet written is lost with the run. Its samples are older
than the next run start and read as zero.

Memory self-test (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 adds a memory built-in self-test of the four SRAM macros for
production test. A sequencer (``u_mbist``) runs March C- on all four macros
side by side, one access a cycle at the core clock, while the core is HELD.
It drives each macro through the multiplexers that the function uses in front
of A_ADDR, A_DIN, A_BM, A_MEN, A_WEN and A_REN, so every access keeps the
SRAM clock advance and the released read paths. The A_BIST_* pins stay tied
inactive. The macros are numbered as follows:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
   * - 0
     - ``u_delay.u_bank_even``
   * - 1
     - ``u_delay.u_bank_odd``
   * - 2
     - ``u_fraction.u_table_0``
   * - 3
     - ``u_fraction.u_table_1``

The test runs the six March elements below on the solid background (0) and
then on the checkerboard background (1). An upward element takes the
addresses 0 to 511 and a downward one 511 to 0, and a two-operation element
completes both operations at an address before it moves on.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

That is 5,120 accesses a background and 10,240 a macro. Value ``v`` at
address ``a`` on background ``b`` is the word whose 32 bits all equal
``v xor (b and (a[2] xor a[0]))``. Every write has all mask bits set.

The kit's netlist of RM_IHPSG13_1P_512x32_c2_bm_bist gives the address map
behind the checkerboard. A_ADDR[8:2] selects one of 128 word lines, and
A_ADDR[1:0] selects one of the four bit-line pairs that each data bit has in
each row. Data bit ``i`` owns columns ``4i`` to ``4i + 3`` of its half of the
array. The netlist does not give the physical order, so the test assumes that
the four columns of a bit lie side by side in the order of A_ADDR[1:0] and the
word lines in the order of A_ADDR[8:2]. The row parity is then ``a[2]`` and
the column parity ``a[0]`` for every bit, and on the checkerboard background
each cell holds the opposite value of its four neighbours. The datasheet's
column multiplexer of 2 does not match the netlist's four columns a bit, and
the netlist is followed.

Each macro's read word is compared with the expected word in the cycle after
it reaches the macro's capture register, two cycles after the read. The
first read that differs sets the macro's fail bit in MBIST_STATUS, which holds until the
next start or a core reset. MBIST_FAIL keeps the first failing read of the
whole test, and of the lowest-numbered macro when several fail on the same
read, with its address, macro, element, background, lowest failing bit and a
flag for more than one failing bit. A test without a failing read ends with
every fail bit at 0 and MBIST_FAIL at 0.

A start is a write of 1 to MBIST_CTRL bit 0. It is taken only in HELD while
no test runs, and otherwise answers SLVERR and has no effect. With the start
performed in core cycle 0, busy reads 1 in cycles 1 to 10,242, and from
cycle 10,243 busy reads 0, done reads 1 and the result is final. The test
takes 10,243 core cycles, 73.16 us at 140 MHz. A start clears done, the fail
bits and MBIST_FAIL.

While a test runs, a CONTROL write that sets run (bit 0 written as 1) and
every access to a phase table answer SLVERR and have no effect. Every other register behaves as in
HELD. A core reset ends a test when the synchronized reset asserts (see
Resets): busy, done, the fail bits and MBIST_FAIL clear, and the contents of
all four macros are undefined. An AXI
reset alone does not affect a running test.

After a test, every macro holds at address ``a`` the word whose bits all
equal ``a[2] xor a[0]`` (the checkerboard background's value 0), so the phase
tables must be written again before a run. The delay banks need nothing: a
run start reads both banks again before the capture registers use their
words, and the positions from before it read as zero. The phase-table lookups
and the table reads through the register port each read the macro.

Data-retention pause (release 1.8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 can hold the self-test twice while every cell of all four macros
holds a known value, so that a cell that loses its value over a long wait is
found. A start with MBIST_CTRL bit 1 (pause) set runs the test above with two
pauses, both on the solid background. The first comes after element 0, when
every cell holds 0, and the second after element 1, when every cell holds 1.
The sequencer stops before the first access of element 1 and before that of
element 2, so every cell waits at least the whole pause between its write and
its next read. A start without bit 1 runs release 1.7's test exactly. The
pause request is loaded with each start, so a start without bit 1 never
pauses, whatever an earlier start asked for.

While paused, MBIST_STATUS reads busy and paused (bit 2) and no macro is
accessed. The sequencer holds its address, element, operation and background,
and the test arms let go of the macros' pins, which take the function's
inputs. These are idle in HELD: no bank read is due, no write waits, no lookup
is made and the table port is refused. The compare pipeline and the result
registers run on, so a read issued before the pause is compared as in release
1.7. Every rule of a running test holds during a pause: a CONTROL write with
run set and every table access answer SLVERR and have no effect.

A resume is an MBIST_CTRL write with byte strobe 0 set, bit 2 set and bit 0
clear. Performed in a cycle in which paused reads 1, it ends the pause, and
the next access follows in the cycle after. A resume performed at any other
time answers OKAY, has no effect and is not kept. One performed in cycle 512,
one cycle before the first pause, therefore leaves that pause to come. Bit 2
is ignored in a start, so a start with resume (0x5) in HELD starts an
unpaused test, and during a test, paused or not, it answers SLVERR and has no
effect like any other start. Every answer to an MBIST_CTRL write is release
1.7's.

With the start of a paused test performed in core cycle 0, the test runs as
follows. R1 and R2 are the cycles in which the two resumes are performed.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - element 0 (write 0, 512 accesses)
     - 1 to 512
   * - first pause: paused reads 1, no access
     - from 513
   * - first resume
     - R1, at least 513
   * - paused reads 0; element 1 reads address 0
     - R1 + 1
   * - last access of element 1
     - R1 + 1,024
   * - second pause: paused reads 1, no access
     - from R1 + 1,025
   * - second resume
     - R2, at least R1 + 1,025
   * - paused reads 0; element 2 reads address 0
     - R2 + 1
   * - busy reads 0 and done reads 1
     - from R2 + 8,707

Busy reads 1 from cycle 1 until done. With P1 = R1 - 512 and
P2 = R2 - R1 - 1,024, the numbers of cycles in which paused reads 1, done reads
1 from cycle 10,243 + P1 + P2, and the test without bit 1 is the case
P1 = P2 = 0. Resumes performed in the first cycle of each pause (R1 = 513,
R2 = 1,538) give done from cycle 10,245. Each macro takes exactly 10,240
accesses, none of them while paused.

A core reset during a pause ends the test as during any test: busy, done,
paused, the fail bits, MBIST_FAIL and the pause request clear, and the
contents of all four macros are undefined. An AXI reset alone leaves the test
paused, and a resume performed after it completes the test with the cycles
above.

The block has no timer. The length of each pause, and any change of the
supply during it, are left to the test program (:doc:`integration`).

Rotator
~~~~~~~

Each lane multiplies a delayed 4-bit sample ``x = xi + j xq`` by the phasor of
its phase index ``k`` (10 bits):

.. code-block:: text

   c(k) = T((256 - k) mod 1024)      s(k) = -T(k)
   T(i) for 0 <= i <= 256: round(127 * sin(2*pi*i/1024)), ties away from zero
   T(i) for 256 < i < 1024: from T by quarter-wave symmetry,
        T(i) = T(512 - i) for i <= 512, T(i) = -T(i - 512) for i > 512

   yi = sat_8(rne((xi*c - xq*s) / 2^3))
   yq = sat_8(rne((xi*s + xq*c) / 2^3))

The phasor is ``exp(-j 2 pi k / 1024)`` scaled by 127, so the rotator removes
the fringe phase. A sample comes out about 16 times larger, in 8-bit I and Q, and
saturates where its magnitude exceeds 8 near the diagonals.

Release 1.1 counts the rotated samples that reach full scale (+127 or -128)
in CLIP_COUNT. The flags are taken from the rotator's registered outputs and
registered once more before they are counted, so nothing is added to the
rotator's own paths or to the model loop's fanout.

Polyphase filterbank
~~~~~~~~~~~~~~~~~~~~

The rotated samples ``r(n)`` form frames of 16. Branch ``b`` (0 to 15) of
frame ``m`` is

.. code-block:: text

   acc_b(m) = sum over t = 0 .. TAPS-1 of  h(16t + b) * r(16(m - t) + b)
   y_b(m)   = rne(acc_b(m) / 2^6)          (12 bits, I and Q alike)

with the 8-bit two's complement coefficients ``h(0) .. h(16*TAPS - 1)``
loaded through PFB_COEF, and ``r(n) = 0`` for samples before the run start.
``|y| <= 2^8 * TAPS``, so no saturation is needed up to TAPS = 6.

``TAPS`` is a package constant with the range 3 to 6. It sets the filter's
length and stopband. The first synthesis and placement ran at 4 and gave
35,354 placed cells; each tap costs about 2,300 cells, so TAPS = 3 comes
nearest the planned 32,000 and was chosen (run 1 in ``runs/``).

FFT
~~~

The FFT is a 16-point radix-2 decimation in frequency with 13-bit data (the
branch outputs sign-extended), twiddles of 12 bits, and a one-bit rounding
shift in every butterfly. With ``v1(b) = y_b(m)``, stage ``s`` = 1 to 4 has the
span ``h = 16 / 2^s``. For every position ``q`` whose bit ``log2 h`` is zero
and ``i = q mod h``:

.. code-block:: text

   u = v_s(q)           w = v_s(q + h)
   v_s+1(q)     = rne((u + w) / 2)
   v_s+1(q + h) = tw(rne((u - w) / 2), e = i * 2^(s-1))

   tw(x, 0) = x
   tw(x, 4) = xq - j xi                                   (multiply by -j)
   tw(x, e) = rne((xi*Wr(e) - xq*Wi(e)) / 2^11) + j rne((xi*Wi(e) + xq*Wr(e)) / 2^11)
   Wr(e) = round(2047 * cos(2*pi*e/16)),  Wi(e) = -round(2047 * sin(2*pi*e/16)),
   ties away from zero

The rounding is applied to the I and Q parts separately. The channel output is
``X(k) = v5(bitrev4(k))``, the DFT ``sum y_b W^(bk)`` with
``W = exp(-j 2 pi / 16)``, scaled by 1/16. The magnitude never grows through a
stage, so the 13-bit range holds without saturation.

Fraction unit
~~~~~~~~~~~~~

Table 0 holds the phasors of channels 0 to 7 and table 1 those of channels 8
to 15. A table word is addressed by slot and bin, ``slot * 64 + B_m``, with
``slot = k mod 8`` for channel ``k`` and ``B_m`` the frame's delay bin. The word holds ``Ti`` in bits 11:0
and ``Tq`` in bits 27:16, both two's complement with 1.0 at 2^11. The channel
sample is

.. code-block:: text

   zi = sat_8(rne((Xi*Ti - Xq*Tq) / 2^11))
   zq = sat_8(rne((Xi*Tq + Xq*Ti) / 2^11))

Software folds the fractional-delay phase of each channel and bin and the
calibration phase into the tables. They are written and read over AXI4-Lite
only in HELD.

Channel output
~~~~~~~~~~~~~~

Each output frame is eight beats. Beat ``j`` (0 to 7) carries channel
``bitrev3(j)`` in lane 0 and channel ``8 + bitrev3(j)`` in lane 1, so the
lane-0 channel order is 0, 4, 2, 6, 1, 5, 3, 7. chan_tuser[4] marks beat 0 and
chan_tuser[3:0] gives the lane-0 channel, so chan_tuser[3] is always low; it
is kept because the formatter's channel field is four bits wide. Output frames leave in input order,
with gaps that follow the input's. A frame discarded by a hold gives no beat.

Output mute (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~

While CONTROL.mute is set, the channel stream presents no beats, a whole frame
at a time. Everything else runs on, so the formatter can drop this
polarization's channels and take them back at a frame boundary without a run
stop.

Each frame is presented or withheld as a whole. The decision is taken on the
rising core_clk edge at which the frame's first beat (chan_tuser[4] set) enters
the output register. The frame is withheld if mute was 1 before that edge and
presented if it was 0, and the decision holds for every beat up to the next
frame start. A CONTROL write performed on edge ``E`` therefore applies to the
frame starts captured after ``E``, and a frame that has started is never cut.

A withheld beat leaves chan_tvalid low. chan_tdata and chan_tuser change on
that edge as they would without the mute, and the formatter ignores them as
on any other cycle with chan_tvalid low.

The mute acts on the channel output alone. The sample count, the model,
segment swaps, the datapath, CLIP_COUNT, SWAP_COUNT, FLAGS, the snapshots and
the frame bus behave as if no frame were withheld, and with mute at 0 the block
is bit exact to release 1.3.

mute is independent of run. A CONTROL write sets both bits, so software that
changes one writes the other with its present value. A run stop, the drain and
a restart leave mute as it is, and the first frame of a new run takes mute as
it stands when its first beat is captured.

A core reset clears mute and the frame decision, so the frames after it are
presented until mute is set again.

In release 1.4 mute and the frame decision are spare flip-flops joined in
metal. From release 1.5 mute is a register in the register file, written with
run under byte strobe 0, and the frame decision is a register in the channel
output, loaded at each frame start and cleared by the core reset. Their
function is unchanged.

Frame bus
~~~~~~~~~

fb_in_data and fb_in_side pass through exactly two core_clk register stages
to fb_out_data and fb_out_side. The stages have no functional reset, so a
channelizer reset never interrupts the formatter's traffic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - core_clk
     - 8.695 ns (115 MHz); 7.143 ns (140 MHz) from release 1.2 on
     - datapath, register file, frame bus, all four SRAMs
   * - axi_clk
     - 17.391 ns (57.5 MHz), asynchronous to core_clk
     - AXI4-Lite side of the bridge

The register file lives in core_clk. The bridge holds one transfer at a time
in axi_clk registers, raises a request level, and waits for the core side to
perform the access and raise its acknowledge (four-phase handshake). The held
address, data, strobes and direction are a qualified crossing of the
synchronized request, and the read data and response a qualified crossing of
the synchronized acknowledge. Both levels pass two-flop synchronizers.

The handshake is correct at any axi_clk period from that of core_clk (1:1) to
far longer than twice it. Each side waits for the other's level through its
synchronizer, and the bridge takes a new transfer only once it sees the
acknowledge of the last one low, so no step counts cycles of the other clock.
The AXI4-Lite budgets of 8.7 ns hold only at the timed 17.391 ns. At 1:1
(8.695 ns) the input delay alone exceeds the period, and so does the output
delay. Other ratios are therefore checked in simulation only.

Resets
~~~~~~

Both resets are active low and may assert at any time.

* core_rst_n is taken in core_clk by a two-flop reset synchronizer, on both
  edges from release 1.9 on. Let E1 be the first rising core_clk edge that
  samples core_rst_n low (the edge after the fall, or the next one for a fall
  within the setup and hold window) and E2 the edge after it. The synchronized
  reset asserts just after E2 and clears the datapath, the model, the sample
  count and the register file, so pairs taken on E1 and E2 are still
  processed and counted. Every register of the core therefore enters reset
  just after a rising edge, and no D input and no SRAM pin moves between
  edges. The channel output registers are reset synchronously from the
  synchronizer's output, so every chan_* port changes only on a rising
  core_clk edge. A frame cut by a core reset ends with the beat that these
  registers load on E2, the last before E3, the first rising edge at which
  the synchronized reset is active. chan_tvalid is low from E3 until the
  first frame of a new run. The frame bus is not reset. On the release, a
  pair taken on the first or second rising core_clk edge after core_rst_n
  rises is not counted, and every pair from the third edge on is, provided
  that core_rst_n rises at least the setup time ahead of the first edge.
  core_clk must therefore run while core_rst_n is low. Releases 1.0 to 1.8
  cleared both stages asynchronously, so the core entered reset at once,
  between clock edges.
* core_rst_n also enters axi_clk through a plain two-flop synchronizer,
  both edges, whose output the bridge reads as data. From the edge on which it
  is seen, AWREADY, WREADY and ARREADY are low, and a transfer in flight or
  accepted on that edge completes with SLVERR and has no effect. The bridge
  drops its request there, so the core never performs it after the reset.
* axi_rst_n clears the bridge's handshake state asynchronously, so that the
  port's valid outputs are low throughout the reset, as AXI4-Lite asks, and
  is released through a two-flop reset synchronizer in axi_clk. It reaches no
  register that resets synchronously and no SRAM pin, and it clears the
  bridge's handshake state only. The datapath keeps running. A
  write whose request was raised before the reset is performed once or not at
  all; a transfer in flight gets no response. After the reset the bridge
  accepts a new transfer only once the core's acknowledge is low.

The bridge's held transfer registers have no reset and load only while the
handshake is idle, so a reset on either side never changes held data under a
live request.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Reason
   * - core_rst_n
     - 5 axi_clk periods (87 ns at 17.391 ns)
     - the AXI side sees it within three axi_clk periods and drops its request on the next edge, before the core's request synchronizer samples again on the third core_clk edge after the release
   * - axi_rst_n
     - 3 axi_clk periods (52 ns at 17.391 ns)
     - the synchronized reset is active for at least one axi_clk edge
   * - both together
     - 5 axi_clk periods
     - as core_rst_n

The core side needs core_rst_n low on one rising core_clk edge, with setup
and hold, which five axi_clk periods give at every ratio, since axi_clk is
never faster than core_clk. The synchronized reset then lasts as many core_clk
edges as core_rst_n was sampled low, and it follows the release by two edges.

In test_mode both reset synchronizers are bypassed, so scan controls the
resets directly.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Straps
   * - func
     - core_clk 8.695 ns (7.143 ns from release 1.2 on), axi_clk 17.391 ns
     - test_mode = 0, scan_en = 0
   * - shift
     - both at 40 ns
     - test_mode = 1, scan_en free, so that shift and capture paths and the scan enable tree are timed

scan_en is the only clock-gate test enable. Every register is on a scan chain.
Eight chains of 538 or 539 registers are stitched by clock and location, with
scan_in[7:0] and scan_out[7:0] on the west edge. Chains 0 to 6 are on
core_clk. Chain 7 holds every axi_clk register and then passes to core_clk
through a lockup latch. Every chain ends on a register that reset defines,
never on a synchronizer's first stage.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - u_delay.u_bank_even
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - delay buffer, even words
   * - u_delay.u_bank_odd
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - delay buffer, odd words
   * - u_fraction.u_table_0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - phase table, channels 0 to 7
   * - u_fraction.u_table_1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - phase table, channels 8 to 15

At the slow corner the macros need 6.56 ns (2P) and 6.38 ns (1P) from clock to
read data, so their read data go straight into a register with no logic ahead
of it.

Verification
------------

The testbench (``tb/agrigento_chan_tb.sv``) is written from this
specification and checks the channel stream, the model state and every
register access against cases that the reference model
(``model/agrigento_model.py``) generates. Its eleven runs and the sign-off
command's checks are listed in ``doc/verification.rst``. Two results go
beyond what the sign-off command judges. Both come from run 11
(``runs/011_clock_port.rst``); the release run 12 repeated them.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
   * - sustained run (workload)
     - 26,463 stream cycles with 26,005 valid pairs and 15 input-valid gaps; a run start at a programmed count and five further segment swaps; 24,976 output beats of two channel samples each and 10 delay and phase snapshots, 8 of them during traffic, all bit-exact against the model; 2.000 channel samples per cycle over a gap-free window of 2,872 beats in 2,872 core cycles
   * - model loop on the routed layout
     - worst path ``u_model.p1[0]`` to ``u_model.p[79]``, +1.750 ns of slack at the slow corner with 5% OCV and 0.26 ns uncertainty, in the core_clk path group; no timing exception names the model unit or lies on the loop

The only exception that reaches a pin of the model unit is the functional
bound on chain 7's step into a core_clk scan data pin. It starts only at
axi_clk registers, so no path of the loop falls under it.
