Agrigento-CHAN interface
========================

This document gives everything that can be seen at the ports and registers of
``agrigento_chan``. Number formats and the datapath's function are in
:doc:`specification`.

Ports
-----

Every input is timed as driven by sg13g2_buf_4 and every output as loaded with
10 fF. Budgets are given against the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
     - Function
   * - core_clk
     - in
     - 1
     -
     - west
     -
     - datapath clock, 115 MHz (140 MHz from release 1.2 on)
   * - axi_clk
     - in
     - 1
     -
     - west
     -
     - AXI4-Lite clock, 57.5 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - west
     -
     - core reset, active low
   * - axi_rst_n
     - in
     - 1
     - async
     - west
     -
     - AXI reset, active low
   * - test_mode
     - in
     - 1
     - static
     - west
     -
     - bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - core_clk
     - west
     - 10 ns in shift
     - scan shift enable and clock-gate test enable
   * - scan_in
     - in
     - 8
     - core_clk, [7] axi_clk
     - west
     - 10 ns in shift
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - core_clk, [7] axi_clk
     - west
     - 10 ns in shift
     - scan chain outputs; low in the RTL
   * - ddc_tvalid
     - in
     - 1
     - core_clk
     - west
     - 3.5 ns
     - input pair valid
   * - ddc_tdata
     - in
     - 16
     - core_clk
     - west
     - 3.5 ns
     - sample 0 in 7:0, sample 1 in 15:8; I in the low nibble of each
   * - chan_tvalid
     - out
     - 1
     - core_clk
     - east
     - 3.9 ns
     - output beat valid
   * - chan_tdata
     - out
     - 32
     - core_clk
     - east
     - 3.9 ns
     - lane 0 in 15:0, lane 1 in 31:16; I in the low byte of each
   * - chan_tuser
     - out
     - 5
     - core_clk
     - east
     - 3.9 ns
     - 4: frame start; 3:0: lane-0 channel
   * - fb_in_data
     - in
     - 128
     - core_clk
     - north
     - 4.3 ns
     - frame bus from the formatter
   * - fb_in_side
     - in
     - 16
     - core_clk
     - north
     - 4.3 ns
     - frame bus sideband
   * - fb_out_data
     - out
     - 128
     - core_clk
     - south
     - 4.3 ns
     - frame bus to the MAC, two cycles after fb_in_data
   * - fb_out_side
     - out
     - 16
     - core_clk
     - south
     - 4.3 ns
     - sideband, two cycles after fb_in_side
   * - s_axil_awvalid, s_axil_awready, s_axil_awaddr[12:0]
     - in, out, in
     -
     - axi_clk
     - west
     - 8.7 ns
     - write address
   * - s_axil_wvalid, s_axil_wready, s_axil_wdata[31:0], s_axil_wstrb[3:0]
     - in, out, in, in
     -
     - axi_clk
     - west
     - 8.7 ns
     - write data
   * - s_axil_bvalid, s_axil_bready, s_axil_bresp[1:0]
     - out, in, out
     -
     - axi_clk
     - west
     - 8.7 ns
     - write response
   * - s_axil_arvalid, s_axil_arready, s_axil_araddr[12:0]
     - in, out, in
     -
     - axi_clk
     - west
     - 8.7 ns
     - read address
   * - s_axil_rvalid, s_axil_rready, s_axil_rdata[31:0], s_axil_rresp[1:0]
     - out, in, out, out
     -
     - axi_clk
     - west
     - 8.7 ns
     - read data

Stream ports
------------

The input and output streams are valid-only AXI4-Stream: a beat is taken on
every rising core_clk edge with the valid high. The block never stalls the
input. Samples presented during a core reset, or in any state other than
RUNNING, are not processed. They are still counted outside a core reset.

The channel stream gives one beat per accepted input cycle on average: each
complete frame of 8 input pairs gives 8 output beats, unless CONTROL.mute
(release 1.4) withholds it. The gaps of the input stream appear in the
output stream, moved by the FFT's reordering within a frame.

The latency counts input pairs, not cycles. Beat 0 of a frame leaves on the
25th core edge after the edge that takes the frame's last pair, and beat j
(1 to 7) on the 25th edge after the one that takes the j-th pair after it. In
a drain the zero pairs count, one on every edge. While the input pauses in
RUNNING, beats 1 to 7 of the last complete frame therefore wait in the block.

Register port
-------------

The register port is an AXI4-Lite slave with 13-bit byte addresses, 32-bit
data and no PROT signals. Address bits 1:0 are ignored. The bridge takes one
transfer at a time: AWREADY and WREADY rise together, in one cycle, when both
AWVALID and WVALID are high and the bridge is idle, and ARREADY when ARVALID
is high and the bridge is idle. If a write and a read are presented in the
same cycle, the write is taken first. The next transfer is taken only after
the response handshake (BVALID with BREADY, or RVALID with RREADY).

Byte strobes are honored on every writable register and table word. A write
with no strobe set completes with OKAY and has no effect, unless the map or
the state calls for SLVERR, which it then gets.

Responses are OKAY (00) or SLVERR (10). A transfer with SLVERR has no effect
and reads as zero. SLVERR is returned for:

* an address that the map below does not name;
* a write to a read-only register;
* a write to a SEG register while a segment is armed;
* a PFB_COEF write, or any table access, when the state is not HELD in the
  core cycle in which the access is performed;
* from release 1.7, a start of the self-test outside HELD or while a test
  runs (paused or not, from release 1.8), and during a test a CONTROL write
  with run set and any table access;
* every transfer that is in flight or accepted when the AXI side sees a core
  reset.

Register map
------------

All registers are 32 bits and reset by a core reset to zero unless stated.
Bits not named read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ID
     - RO
     - 31:16 0x4348, 15:8 version (see Releases), 3:0 TAPS
   * - 0x0004
     - CONTROL
     - RW
     - 0 run, 1 mute (release 1.4)
   * - 0x0008
     - STATUS
     - RO
     - 1:0 state (0 HELD, 1 WAIT_START, 2 RUNNING, 3 DRAINING), 2 armed
   * - 0x000C
     - FLAGS
     - W1C
     - 0 delay_clamp, 1 swap_late
   * - 0x0010
     - SWAP_COUNT
     - RO
     - 31:0 swaps since the core reset, run starts included
   * - 0x0014
     - SEG_CTRL
     - WO
     - 0 arm, 1 cancel (cancel wins if both are set); reads as zero
   * - 0x0018
     - SNAP_CTRL
     - WO
     - 0 take a snapshot; reads as zero
   * - 0x001C
     - CLIP_COUNT (release 1.1)
     - RW
     - 15:0 full-scale rotated samples, saturating at 0xFFFF; a write of any value, with or without strobes, clears it
   * - 0x0020, 0x0024
     - SEG_DELAY_LO, _HI
     - RW
     - D0 47:0 (LO 31:0, HI 15:0)
   * - 0x0028, 0x002C
     - SEG_DRATE_LO, _HI
     - RW
     - D1 47:0
   * - 0x0030, 0x0034
     - SEG_DACCEL_LO, _HI
     - RW
     - D2 47:0
   * - 0x0038, 0x003C
     - SEG_PHASE_LO, _HI
     - RW
     - P0 47:0
   * - 0x0040, 0x0044
     - SEG_PRATE_LO, _HI
     - RW
     - P1 47:0
   * - 0x0048, 0x004C
     - SEG_PACCEL_LO, _HI
     - RW
     - P2 47:0
   * - 0x0050, 0x0054
     - SEG_COUNT_LO, _HI
     - RW
     - swap count 47:0; bits 3:0 read as zero
   * - 0x0060, 0x0064
     - SNAP_COUNT_LO, _HI
     - RO
     - sample count 47:0; HI 17:16 state at the snapshot
   * - 0x0068, 0x006C
     - SNAP_DELAY_LO, _HI
     - RO
     - delay 47:0 (12.36)
   * - 0x0070, 0x0074
     - SNAP_PHASE_LO, _HI
     - RO
     - phase 47:0
   * - 0x0080
     - MBIST_CTRL (release 1.7)
     - WO, reads as zero
     - 0 start, 1 pause (release 1.8, taken with a start), 2 resume
       (release 1.8, with bit 0 clear)
   * - 0x0084
     - MBIST_STATUS (release 1.7)
     - RO
     - 0 busy, 1 done, 2 paused (release 1.8), 4 fail bank even, 5 fail bank
       odd, 6 fail table 0, 7 fail table 1
   * - 0x0088
     - MBIST_FAIL (release 1.7)
     - RO
     - first failing read: 8:0 address, 10:9 macro, 14:12 March element,
       15 background, 20:16 lowest failing bit, 21 more than one bit failed,
       31 valid
   * - 0x0400 + 4i
     - PFB_COEF[i], i < 16 TAPS
     - RW, write in HELD
     - 7:0 h(i), two's complement
   * - 0x0800 + 4a
     - TABLE0[a], a < 512
     - RW in HELD
     - 11:0 Ti, 27:16 Tq; all 32 bits are stored
   * - 0x1000 + 4a
     - TABLE1[a], a < 512
     - RW in HELD
     - as TABLE0

The tables are SRAM and are not cleared by a reset. No other address is
mapped. In release 1.0, 0x001C is not mapped and answers SLVERR. Before
release 1.7, 0x0080 to 0x0088 are not mapped and answer SLVERR.

Releases
~~~~~~~~

Software tells the releases apart by ID's version field.

.. list-table::
   :header-rows: 1

   * - Release
     - ID version
     - 0x001C
     - CONTROL bit 1
   * - 1.0
     - 0x01
     - not mapped, SLVERR
     - reads as zero
   * - 1.1
     - 0x02
     - CLIP_COUNT, OKAY for reads and writes in every state
     - reads as zero
   * - 1.2
     - 0x02
     - as release 1.1
     - reads as zero
   * - 1.3
     - 0x03
     - as release 1.1
     - reads as zero
   * - 1.4
     - 0x04
     - as release 1.1
     - mute
   * - 1.5
     - 0x05
     - as release 1.1
     - mute
   * - 1.6
     - 0x06
     - as release 1.1
     - mute
   * - 1.7
     - 0x07
     - as release 1.1
     - mute
   * - 1.8
     - 0x08
     - as release 1.1
     - mute

Release 1.2 is release 1.1's logic at core_clk 7.143 ns, so its registers and
their timing in core_clk edges are those of release 1.1, and ID does not tell
the two apart. Release 1.3 is release 1.2's logic with spare cells and a
version field set in metal. From release 1.3 on, a later metal-only change
sets a new version by rewiring the revision cells, so every such change
reads a version of its own. Release 1.4 is release 1.3 changed in metal alone.
It adds CONTROL.mute, which withholds the channel stream a frame at a time
(Output mute in :doc:`specification`).
Release 1.5 is release 1.4's function, synthesized and laid out again with
its power reduced. Its registers, ports and timing in core_clk edges are
release 1.4's. Inside, the delay buffer writes and reads its banks less often
and the datapath holds its last beat between beats (Memory access in
:doc:`specification`), so chan_tdata and chan_tuser differ from release 1.4's
only on cycles with chan_tvalid low.
Release 1.6 is release 1.5's function on single-port delay banks in a smaller
outline. Its registers, ports, stream beats and timing in core_clk edges are
release 1.5's, chan_tdata and chan_tuser between beats included (Single-port
banks in :doc:`specification`).
Release 1.7 is release 1.6 with a memory self-test of the four SRAM macros
(Memory self-test in :doc:`specification`), started and read through
MBIST_CTRL, MBIST_STATUS and MBIST_FAIL. Outside a test its registers, ports,
stream beats and timing in core_clk edges are release 1.6's.
Release 1.8 is release 1.7 changed in metal alone. It adds a data-retention
pause to the self-test (MBIST_CTRL bits 1 and 2, MBIST_STATUS bit 2, see
Data-retention pause in :doc:`specification`). A start without bit 1, and
everything outside a test, is release 1.7's.

Full-scale count
~~~~~~~~~~~~~~~~

CLIP_COUNT (release 1.1) counts the rotated samples whose I or Q is at full
scale, +127 or -128, whether the rotator saturated them or not. Each valid
rotator cycle carries two rotated samples, lane 0 with the pair's even sample
and lane 1 with the odd one, and each adds one to the count if it is at full
scale. Every accepted input pair is counted, including the pairs of a frame
that a stop later discards. The count has no run-state term, so the pairs
still in the pipeline at a stop are counted as well. The zero pairs of a drain
and delayed samples that read as zero are never at full scale. The count
stops at 0xFFFF. A core reset clears it, and so does a write of any value,
with or without strobes.

A register access is performed on the core_clk edge on which the register
file takes it, which is the edge on which a write takes effect and on which a
read's data is captured. A pair taken at the stream port on core edge ``e``
is counted from edge ``e + 10`` on. A read performed on edge ``t`` returns
the count of the pairs taken up to edge ``t - 10``, and a clear performed on
edge ``t`` removes exactly those pairs, so the pairs taken from edge
``t - 9`` on are counted after it. No port shows the edge on which an access
is performed, so software that needs an exact count reads or clears it after
the stream has paused for at least 10 core cycles.

Snapshot
~~~~~~~~

A write of 1 to SNAP_CTRL.take copies the sample count, the delay and the phase
of the model stage into the SNAP registers in the core cycle in which the write
is performed. The count is the even count ``n`` of the next input pair. In
RUNNING, SNAP_DELAY and SNAP_PHASE are ``D(n)`` and ``P(n)`` of that count
exactly. Where the next pair is a frame start due to take an armed segment,
the snapshot gives that segment's D0 and P0, even if a cancel performed
afterwards stops the swap. In other states they hold the values of the pair
after the last one accepted, and SNAP_COUNT_HI bits 17:16 tell the state. The SNAP registers
change only at the next snapshot, so a 48-bit value read in two halves is
always one value.

Self-test
~~~~~~~~~

A write of 1 to MBIST_CTRL bit 0 in HELD starts a test of all four SRAM
macros, which ends 10,243 core cycles after the start is performed, with busy
at 0 and done at 1. Software polls MBIST_STATUS until done reads 1. A test
passes when MBIST_STATUS bits 7:4 read 0, and MBIST_FAIL then reads 0. The
macros are numbered 0 (bank even), 1 (bank odd), 2 (table 0) and 3 (table 1),
and MBIST_FAIL names the first failing read as the specification's March
element and background. The phase tables must be written again after a test
and before a run.

From release 1.8 a start with bit 1 set (0x3) pauses the test twice, after
element 0 with every cell at 0 and after element 1 with every cell at 1.
MBIST_STATUS reads 0x5 (busy and paused) during a pause. A write of bit 2
with bit 0 clear (0x4) resumes the test if it is paused and otherwise has no
effect. Bit 2 is ignored in a start, and bit 1 is ignored outside one. The
test ends 10,243 core cycles after the start plus the cycles in which paused
read 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a write and a read presented in the same axi_clk cycle
     - the write is taken first, the read after the write's response
   * - a table or PFB_COEF access against the running datapath
     - SLVERR unless the state is HELD in the cycle of the access; the state leaves HELD only by a CONTROL write or a reset, so no access meets a run start
   * - PFB_COEF or table access while DRAINING
     - SLVERR; the same access after HELD is reported succeeds
   * - SEG_CTRL.arm against a frame start that matches SEG_COUNT
     - an arm performed in core cycle t takes part in frame starts from cycle t + 3; for a frame start in cycles t to t + 2, whether that frame or the next takes the swap is free
   * - SEG_CTRL.cancel against the swap
     - a cancel performed in cycle t is seen by frame starts from t + 3; for a frame start in cycles t to t + 2, whether the swap takes place is free; SWAP_COUNT and STATUS.armed tell which
   * - CONTROL.run = 1 against the frame start of an armed segment
     - a write performed in core cycle t lets frame starts from cycle t + 3 start the run; for a frame start in cycles t to t + 2, whether that frame or the next starts it is free
   * - a register read against a swap, a run start or a clamp
     - a read performed two or more core edges after the edge that takes the swap's pair sees SWAP_COUNT, STATUS.armed and FLAGS.swap_late changed, and STATUS.state from one edge after; FLAGS.delay_clamp from three edges after the frame start's pair
   * - a SEG write while armed
     - SLVERR, no effect
   * - a second arm while armed
     - no effect, OKAY
   * - a FLAGS clear and a flag event in one core cycle
     - the flag stays set
   * - a CLIP_COUNT clear and a full-scale sample counted on the same edge (release 1.1)
     - the clear removes the old count and the samples of that edge are kept, so CLIP_COUNT then holds 0, 1 or 2
   * - a CLIP_COUNT read or clear during traffic (release 1.1)
     - it covers the pairs taken up to 10 core edges before it is performed; which pairs that is depends on the edge, which no port shows
   * - a CONTROL.mute write and a frame-start beat on the same core edge (release 1.4)
     - the frame takes mute as it was before that edge, so the write applies from the next frame start on
   * - CONTROL.run = 0 against a valid input pair
     - the last pair accepted is one of those presented up to three core cycles after the write is performed; which one is free, and SNAP_DELAY and SNAP_PHASE of a snapshot taken in HELD are those of the pair after it
   * - a 48-bit SNAP or SEG value read in two halves
     - SNAP: one value until the next snapshot; SEG: changes only by writes
   * - a core reset during a bridge transfer
     - from the axi_clk edge on which the synchronized reset is seen, the transfer completes with SLVERR and has no effect (its effect, if the core performed it, is cleared by the reset); a response already given stands; a table write that the core performed stays written
   * - an AXI reset during a bridge transfer
     - the transfer gets no response; a write whose request was raised is performed once or not at all, and no other register changes
   * - both resets together
     - both sides clear; no transfer is performed after the resets end
   * - MBIST_CTRL start outside HELD, or while a test runs (release 1.7)
     - SLVERR, no effect
   * - a CONTROL write with run set during a test (release 1.7)
     - SLVERR, no effect; a CONTROL write with run clear succeeds
   * - a table access during a test (release 1.7)
     - SLVERR, no effect; PFB_COEF and the other registers behave as in HELD
   * - a core reset during a test (release 1.7)
     - the test ends when the synchronized reset asserts, after the second core edge that samples core_rst_n low; busy, done, the fail bits and MBIST_FAIL read 0, and the contents of all four macros are undefined
   * - an AXI reset during a test (release 1.7)
     - the test runs on and ends as if no reset had come; only the transfer in flight is affected, as for any AXI reset
   * - a resume performed in the first core cycle in which paused reads 1 (release 1.8)
     - the pause ends; paused reads 0 from the next cycle, in which the next access is made
   * - a resume performed one core cycle before paused first reads 1 (release 1.8)
     - OKAY, no effect, and not kept; the pause comes and needs a resume of its own
   * - a start (0x1), or a start with resume (0x5), during a pause (release 1.8)
     - SLVERR, no effect; the test stays paused
   * - a resume outside a pause (release 1.8): no test, a test's running part, or after done
     - OKAY, no effect
   * - a core reset during a pause (release 1.8)
     - the test ends; busy, done, paused, the fail bits and MBIST_FAIL read 0, and the contents of all four macros are undefined
   * - an AXI reset during a pause (release 1.8)
     - the test stays paused; a resume performed after the reset completes it

After each reset the port is closed until its synchronizer releases: an access
presented in the first axi_clk cycle after the reset ends waits for the ready
and then completes normally.
