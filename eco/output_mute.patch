diff --git a/design.json b/design.json
index 23a8397..181eb75 100644
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/chan_revision.sv",
     "rtl/chan_rotator.sv",
     "rtl/chan_spare_cluster.sv",
+    "rtl/chan_spare_cluster_open.sv",
     "rtl/chan_sram_1p.sv",
     "rtl/chan_sram_2p.sv",
     "rtl/chan_sync.sv"
@@ -68,7 +69,7 @@
       "+test=core_reset",
       "+test=axi_reset",
       "+test=reset_sweep",
-      "+test=reset_both",
+      "+test=mute",
       "+test=ratio +axi_period_ns=8.695",
       "+test=ratio +axi_period_ns=12.437",
       "+test=ratio +axi_period_ns=61.3",
diff --git a/model/agrigento_model.py b/model/agrigento_model.py
index c51cdde..cd5aa7f 100644
--- a/model/agrigento_model.py
+++ b/model/agrigento_model.py
@@ -45,11 +45,13 @@ TABLE_WORDS = 512
 
 SEG_REGISTERS = (SEG_DELAY, SEG_DRATE, SEG_DACCEL, SEG_PHASE, SEG_PRATE, SEG_PACCEL, SEG_COUNT)
 
-ID_VALUE = 0x43480300
+ID_VALUE = 0x43480400
 FLAG_DELAY_CLAMP = 1
 FLAG_SWAP_LATE = 2
 SEG_ARM = 1
 SEG_CANCEL = 2
+CONTROL_RUN = 1
+CONTROL_MUTE = 2
 
 # full-scale count: saturates at its top, and a pair taken at the stream port on
 # core edge e is counted from edge e + CLIP_LATENCY on
@@ -302,6 +304,7 @@ class Channelizer:
         self.keep_trace = trace
         self.tables = [[None] * TABLE_WORDS, [None] * TABLE_WORDS]
         self.beats = []
+        self.presented = []
         self.states = []
         self.trace = []
         self.swaps = []
@@ -313,6 +316,7 @@ class Channelizer:
         self.count = 0
         self.state = HELD
         self.run = 0
+        self.mute = 0
         self.segment = [0] * len(SEG_REGISTERS)
         self.armed = False
         self.flags = 0
@@ -339,6 +343,12 @@ class Channelizer:
         self.resets.append((len(self.trace), len(self.swaps), len(self.beats)))
         self.reset()
 
+    def presented_beats(self):
+        return [beat for beat, shown in zip(self.beats, self.presented) if shown]
+
+    def withheld_frames(self):
+        return self.presented.count(False) // 8
+
     # register port
 
     def write(self, address, data, strobe=0xF):
@@ -349,11 +359,14 @@ class Channelizer:
             self.clip_count = 0
             self.clip_window = None
             return True
-        if strobe != 0xF:
-            raise ValueError("strobes other than all four are modeled only for CLIP_COUNT")
         if address == CONTROL:
-            self._control(data & 1)
+            # run and mute are both under strobe 0
+            if strobe & 1:
+                self.mute = int(bool(data & CONTROL_MUTE))
+                self._control(data & CONTROL_RUN)
             return True
+        if strobe != 0xF:
+            raise ValueError("strobes other than all four are modeled only for CLIP_COUNT and CONTROL")
         if address == FLAGS:
             self.flags &= ~data
             return True
@@ -398,7 +411,7 @@ class Channelizer:
         if address == ID:
             return True, ID_VALUE | self.taps
         if address == CONTROL:
-            return True, self.run
+            return True, self.run | self.mute << 1
         if address == STATUS:
             if self.state == DRAINING:
                 raise TimingError("STATUS read while draining")
@@ -577,6 +590,12 @@ class Channelizer:
             branches = filterbank(self.coefs, self.taps, self.rotated, frame_start, self.run_start)
             self.beats.extend(frame_beats(fft16(branches), self.tables, self.frame_bin))
 
+            # The model decides a frame as it accepts the frame's last pair. The
+            # block decides when the frame start reaches the output register, a
+            # pipeline depth later, so a write near a frame's end can fall on
+            # the other side of that frame there.
+            self.presented.extend([not self.mute] * 8)
+
 
 # case operations
 
diff --git a/model/test_model.py b/model/test_model.py
index fe64603..86360f8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -273,9 +273,9 @@ class ClipCount(unittest.TestCase):
         model.cycle(1, sample_pair((-8, -8), (7, 7)))
         model.core_reset()
         self.assertEqual(model.read(ref.CLIP_COUNT), (True, 0))
-        self.assertEqual(model.read(ref.ID)[1] >> 8 & 0xFF, 0x03)
+        self.assertEqual(model.read(ref.ID)[1] >> 8 & 0xFF, 0x04)
         with self.assertRaises(ValueError):
-            model.write(ref.CONTROL, 1, strobe=0)
+            model.write(ref.FLAGS, 1, strobe=0)
 
     def test_stop_keeps_discarded_frame(self):
         model = full_scale_model(128)
@@ -304,6 +304,123 @@ class ClipCount(unittest.TestCase):
         self.assertEqual(window.values(100), set(range(2, 16)) | {0})
 
 
+def mute_stream(model, pairs, toggles=()):
+    """Run pairs of a fixed pattern, toggling mute ahead of each pair index in toggles."""
+    mute = 0
+    for index in range(pairs):
+        if index in toggles:
+            mute ^= 1
+            model.write(ref.CONTROL, ref.CONTROL_RUN | mute << 1)
+        model.cycle(1, (5 * index + 17) & 0xFFFF)
+    return model
+
+
+def tone_model():
+    model = running_model((40 << 36, 1 << 36, 0, 0, 3 << 40, 0), 0)
+    model.coefs = [ref.round_away(100 * math.sin(math.pi * (i + 0.5) / 48)) for i in range(48)]
+    return model
+
+
+class Mute(unittest.TestCase):
+    def test_register(self):
+        model = ref.Channelizer()
+        self.assertEqual(model.read(ref.ID)[1] >> 8 & 0xFF, 0x04)
+        self.assertTrue(model.write(ref.CONTROL, ref.CONTROL_MUTE))
+        self.assertEqual(model.read(ref.CONTROL), (True, ref.CONTROL_MUTE))
+        self.assertEqual(model.state, ref.HELD)
+        self.assertTrue(model.write(ref.CONTROL, 0xFFFF_FFFF))
+        self.assertEqual(model.read(ref.CONTROL), (True, 3))
+        for strobe in (0x0, 0x2, 0x4, 0x8, 0xE):
+            self.assertTrue(model.write(ref.CONTROL, 0, strobe=strobe))
+            self.assertEqual(model.read(ref.CONTROL), (True, 3), strobe)
+        self.assertTrue(model.write(ref.CONTROL, ref.CONTROL_RUN, strobe=0x1))
+        self.assertEqual(model.read(ref.CONTROL), (True, ref.CONTROL_RUN))
+        model.write(ref.CONTROL, ref.CONTROL_MUTE)
+        model.core_reset()
+        self.assertEqual(model.read(ref.CONTROL), (True, 0))
+
+    def test_whole_frames_withheld(self):
+        plain = mute_stream(tone_model(), 400)
+        # toggles at every pair position of a frame, two of them on frame starts
+        toggles = (20, 37, 58, 67, 86, 95, 104, 121, 136, 143, 203, 214)
+        muted = mute_stream(tone_model(), 400, toggles)
+        self.assertEqual(muted.beats, plain.beats)
+        self.assertEqual(len(muted.presented), len(muted.beats))
+        frames = [muted.presented[8 * i:8 * i + 8] for i in range(len(muted.beats) // 8)]
+        self.assertTrue(all(len(set(frame)) == 1 for frame in frames))
+
+        # the model decides frame m as it accepts the frame's last pair, 8m + 7
+        expected = []
+        for frame in range(len(frames)):
+            toggled = sum(toggle <= 8 * frame + 7 for toggle in toggles)
+            expected.append(toggled % 2 == 0)
+        self.assertEqual([frame[0] for frame in frames], expected)
+        self.assertEqual(muted.withheld_frames(), expected.count(False))
+        self.assertGreater(muted.withheld_frames(), 0)
+        shown = [beat for i, beat in enumerate(plain.beats) if expected[i // 8]]
+        self.assertEqual(muted.presented_beats(), shown)
+
+    def test_counts_and_flags_unchanged(self):
+        terms = (7 << 36, 0, 0, 512 << 38, 0, 0)
+        plain = running_model(terms, 0)
+        muted = running_model(terms, 0)
+        for model, toggles in ((plain, ()), (muted, (3, 40, 41, 90))):
+            for index in range(120):
+                if index in toggles:
+                    mute = toggles.index(index) % 2 == 0
+                    model.write(ref.CONTROL, ref.CONTROL_RUN | mute << 1)
+                model.cycle(1, sample_pair((-8, 0), (-8, 0)))
+                if index == 60:
+                    for address, value in zip(ref.SEG_REGISTERS, terms + (160,)):
+                        model.write(address, value & ref.MASK32)
+                        model.write(address + 4, value >> 32)
+                    model.write(ref.SEG_CTRL, ref.SEG_ARM)
+        self.assertGreater(muted.withheld_frames(), 0)
+        for address in (ref.CLIP_COUNT, ref.SWAP_COUNT, ref.FLAGS, ref.STATUS):
+            self.assertEqual(muted.read(address), plain.read(address), hex(address))
+        self.assertEqual(muted.read(ref.FLAGS)[1] & ref.FLAG_DELAY_CLAMP, ref.FLAG_DELAY_CLAMP)
+        self.assertEqual(muted.read(ref.SWAP_COUNT), (True, 2))
+        self.assertEqual(muted.states, plain.states)
+        self.assertEqual(muted.beats, plain.beats)
+        self.assertEqual(ref.perform(muted, ref.OP_SNAPSHOT, 0, 0), ref.perform(plain, ref.OP_SNAPSHOT, 0, 0))
+
+    def test_independent_of_run(self):
+        model = tone_model()
+        mute_stream(model, 8 * 5 + 3)
+        model.write(ref.CONTROL, ref.CONTROL_MUTE)
+        model.wait_state(ref.HELD)
+        self.assertEqual(model.read(ref.CONTROL), (True, ref.CONTROL_MUTE))
+        self.assertEqual(model.presented, [True] * 8 * 5)
+
+        # a restart takes mute as it stands at its first frame
+        restart = model.count + 6
+        restart += -restart % 16
+        model.write(ref.SEG_COUNT, restart)
+        model.write(ref.SEG_CTRL, ref.SEG_ARM)
+        model.write(ref.CONTROL, ref.CONTROL_RUN | ref.CONTROL_MUTE)
+        self.assertEqual(model.read(ref.CONTROL), (True, 3))
+        while model.count < restart:
+            model.cycle(1, 0)
+        mute_stream(model, 8 * 2)
+        model.write(ref.CONTROL, ref.CONTROL_RUN)
+        mute_stream(model, 8)
+        self.assertEqual(model.presented[8 * 5:], [False] * 8 * 2 + [True] * 8)
+
+    def test_reset_clears(self):
+        model = tone_model()
+        model.write(ref.CONTROL, ref.CONTROL_RUN | ref.CONTROL_MUTE)
+        mute_stream(model, 8 * 2 + 5)
+        self.assertEqual(model.presented, [False] * 8 * 2)
+        model.core_reset()
+        self.assertEqual(model.read(ref.CONTROL), (True, 0))
+        beats = len(model.beats)
+        model.tables = [[0x0000_07FF] * ref.TABLE_WORDS for _ in range(2)]
+        model.write(ref.SEG_CTRL, ref.SEG_ARM)
+        model.write(ref.CONTROL, ref.CONTROL_RUN)
+        mute_stream(model, 8 * 2)
+        self.assertEqual(model.presented[beats:], [True] * 8 * 2)
+
+
 class Cases(unittest.TestCase):
     def test_replay(self):
         for name in CASE_NAMES:
diff --git a/rtl/agrigento_chan.sv b/rtl/agrigento_chan.sv
index e66c4c0..e9b6b28 100644
--- a/rtl/agrigento_chan.sv
+++ b/rtl/agrigento_chan.sv
@@ -104,6 +104,8 @@ module agrigento_chan (
 
   // register file
   logic        run;
+  logic        mute;
+  logic        mute_next;
   logic [47:0] seg_delay;
   logic [47:0] seg_drate;
   logic [47:0] seg_daccel;
@@ -145,6 +147,8 @@ module agrigento_chan (
     .rsp_rdata   (rsp_rdata),
     .rsp_err     (rsp_err),
     .run         (run),
+    .mute_next   (mute_next),
+    .mute        (mute),
     .seg_delay   (seg_delay),
     .seg_drate   (seg_drate),
     .seg_daccel  (seg_daccel),
@@ -407,6 +411,8 @@ module agrigento_chan (
   );
 
   // channel output
+  logic mute_frame;
+
   chan_output u_output (
     .clk           (core_clk),
     .rst_n         (core_rst_sync_n),
@@ -414,6 +420,8 @@ module agrigento_chan (
     .f_frame_start (f_frame_start),
     .f_channel     (f_channel),
     .f_data        (f_data),
+    .mute          (mute),
+    .mute_frame    (mute_frame),
     .chan_tvalid   (chan_tvalid),
     .chan_tdata    (chan_tdata),
     .chan_tuser    (chan_tuser)
@@ -428,10 +436,45 @@ module agrigento_chan (
     .fb_out_side (fb_out_side)
   );
 
-  // spare cells for metal-only changes, which the layout places as fixed
-  // clusters over the standard-cell area and in the delay channel
+  // Spare cells for metal-only changes, which the layout places as fixed
+  // clusters over the standard-cell area and in the delay channel. Cluster 16
+  // holds mute, and cluster 36, nearest chan_tvalid, the frame decision behind
+  // its clock gate. The frame decision takes the asynchronous core reset of
+  // the fraction registers, because the output registers reset synchronously.
   localparam int SPARE_CLUSTERS = 38;
+  localparam int MUTE_CLUSTER = 16;
+  localparam int FRAME_CLUSTER = 36;
+
+  logic [0:SPARE_CLUSTERS-1] spare_used;
+  logic [0:SPARE_CLUSTERS-1] spare_gated;
+  logic [0:SPARE_CLUSTERS-1] spare_enable;
+  logic [0:SPARE_CLUSTERS-1] spare_d;
+  logic [0:SPARE_CLUSTERS-1] spare_q;
+
+  always_comb begin
+    spare_used = '0;
+    spare_gated = '0;
+    spare_enable = '0;
+    spare_d = '0;
+    spare_used[MUTE_CLUSTER] = 1'b1;
+    spare_d[MUTE_CLUSTER] = mute_next;
+    spare_used[FRAME_CLUSTER] = 1'b1;
+    spare_gated[FRAME_CLUSTER] = 1'b1;
+    spare_enable[FRAME_CLUSTER] = f_frame_start;
+    spare_d[FRAME_CLUSTER] = mute;
+  end
 
-  chan_spare_cluster u_spare [SPARE_CLUSTERS] ();
+  assign mute = spare_q[MUTE_CLUSTER];
+  assign mute_frame = spare_q[FRAME_CLUSTER];
+
+  chan_spare_cluster_open u_spare [SPARE_CLUSTERS] (
+    .used    (spare_used),
+    .gated   (spare_gated),
+    .clk     (core_clk),
+    .enable  (spare_enable),
+    .reset_n (core_rst_sync_n),
+    .d       (spare_d),
+    .q       (spare_q)
+  );
 
 endmodule
diff --git a/rtl/chan_output.sv b/rtl/chan_output.sv
index 28915c9..1251e88 100644
--- a/rtl/chan_output.sv
+++ b/rtl/chan_output.sv
@@ -5,6 +5,8 @@ module chan_output (
   input  logic        f_frame_start,
   input  logic [3:0]  f_channel,
   input  logic [31:0] f_data,
+  input  logic        mute,
+  input  logic        mute_frame,
   output logic        chan_tvalid,
   output logic [31:0] chan_tdata,
   output logic [4:0]  chan_tuser
@@ -18,7 +20,9 @@ module chan_output (
       chan_tdata <= 32'd0;
       chan_tuser <= 5'd0;
     end else begin
-      chan_tvalid <= f_valid;
+      // a frame start takes mute itself, and the rest of its frame the copy
+      // that mute_frame caught on the same edge
+      chan_tvalid <= f_valid & !(f_frame_start ? mute : mute_frame);
       chan_tdata <= f_data;
       chan_tuser <= {f_frame_start, f_channel};
     end
diff --git a/rtl/chan_regs.sv b/rtl/chan_regs.sv
index 5f6be83..bede46b 100644
--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -13,6 +13,8 @@ module chan_regs (
   output logic        rsp_err,
 
   output logic        run,
+  output logic        mute_next,
+  input  logic        mute,
   output logic [47:0] seg_delay,
   output logic [47:0] seg_drate,
   output logic [47:0] seg_daccel,
@@ -66,7 +68,7 @@ module chan_regs (
   logic [7:0] revision;
   logic [31:0] id_value;
 
-  chan_revision #(.VERSION(8'h03)) u_revision (.version(revision));
+  chan_revision #(.VERSION(8'h04)) u_revision (.version(revision));
   assign id_value = {16'h4348, revision, 4'h0, 4'(chan_pkg::TAPS)};
 
   // request from the bridge
@@ -130,7 +132,7 @@ module chan_regs (
         control_rdata = id_value;
         control_read_only = 1'b1;
       end
-      OFFSET_CONTROL: control_rdata = {31'd0, run_q};
+      OFFSET_CONTROL: control_rdata = {30'd0, mute, run_q};
       OFFSET_STATUS: begin
         control_rdata = {29'd0, armed_q, state};
         control_read_only = 1'b1;
@@ -275,6 +277,9 @@ module chan_regs (
   assign run = run_q;
   assign seg_armed = armed_q;
 
+  // mute lives in a spare flip-flop at the top, so its write enable is a hold here
+  assign mute_next = control_write ? req_wdata[1] : mute;
+
   // swap count
   logic swap_clk;
 
diff --git a/rtl/chan_spare_cluster_open.sv b/rtl/chan_spare_cluster_open.sv
new file mode 100644
index 0000000..4cb2eb7
--- /dev/null
+++ b/rtl/chan_spare_cluster_open.sv
@@ -0,0 +1,54 @@
+// The cluster of chan_spare_cluster with the first flip-flop and the clock
+// gate brought out. Every cell keeps its name and every pin that a cluster
+// does not use keeps its tie, so that an instance with used low synthesizes
+// as the tied cluster, and the used ones hold the same cells as the layout
+// changed in metal.
+module chan_spare_cluster_open (
+  input  logic used,
+  input  logic gated,
+  input  logic clk,
+  input  logic enable,
+  input  logic reset_n,
+  input  logic d,
+  output logic q
+);
+
+  // tie nets
+  (* keep *) wire tie_hi;
+  (* keep *) wire tie_lo_0, tie_lo_1, tie_lo_2, tie_lo_3;
+
+  (* keep *) sg13g2_tiehi u_tiehi (.L_HI(tie_hi));
+  (* keep *) sg13g2_tielo u_tielo_0 (.L_LO(tie_lo_0));
+  (* keep *) sg13g2_tielo u_tielo_1 (.L_LO(tie_lo_1));
+  (* keep *) sg13g2_tielo u_tielo_2 (.L_LO(tie_lo_2));
+  (* keep *) sg13g2_tielo u_tielo_3 (.L_LO(tie_lo_3));
+
+  // clock gate, tied unless the flip-flop is gated
+  wire gated_clk;
+
+  (* keep *) sg13g2_slgcp_1 u_cg (
+    .CLK(used && gated ? clk : tie_lo_1), .GATE(used && gated ? enable : tie_lo_1), .SCE(tie_lo_1), .GCLK(gated_clk));
+
+  // flip-flops, whose scan pins stay tied until the layout stitches them
+  (* keep *) sg13g2_sdfrbpq_1 u_ff_0 (
+    .CLK(used ? (gated ? gated_clk : clk) : tie_lo_0), .D(used ? d : tie_lo_0), .SCD(tie_lo_0), .SCE(tie_lo_0),
+    .RESET_B(used ? reset_n : tie_hi), .Q(q));
+  (* keep *) sg13g2_sdfrbpq_1 u_ff_1 (
+    .CLK(tie_lo_0), .D(tie_lo_0), .SCD(tie_lo_0), .SCE(tie_lo_0), .RESET_B(tie_hi), .Q());
+
+  // gates
+  (* keep *) sg13g2_nor2_1 u_nor_0 (.A(tie_lo_1), .B(tie_lo_1), .Y());
+  (* keep *) sg13g2_nor2_1 u_nor_1 (.A(tie_lo_1), .B(tie_lo_1), .Y());
+  (* keep *) sg13g2_nor2_1 u_nor_2 (.A(tie_lo_1), .B(tie_lo_2), .Y());
+  (* keep *) sg13g2_nand2_1 u_nand_0 (.A(tie_hi), .B(tie_hi), .Y());
+  (* keep *) sg13g2_nand2_1 u_nand_1 (.A(tie_hi), .B(tie_hi), .Y());
+  (* keep *) sg13g2_nand2_1 u_nand_2 (.A(tie_hi), .B(tie_hi), .Y());
+  (* keep *) sg13g2_inv_1 u_inv_0 (.A(tie_lo_2), .Y());
+  (* keep *) sg13g2_inv_1 u_inv_1 (.A(tie_lo_2), .Y());
+  (* keep *) sg13g2_mux2_1 u_mux (.A0(tie_lo_2), .A1(tie_lo_2), .S(tie_lo_2), .X());
+  (* keep *) sg13g2_xor2_1 u_xor (.A(tie_lo_2), .B(tie_lo_3), .X());
+  (* keep *) sg13g2_a21oi_1 u_aoi (.A1(tie_lo_3), .A2(tie_lo_3), .B1(tie_lo_3), .Y());
+  (* keep *) sg13g2_o21ai_1 u_oai (.A1(tie_lo_3), .A2(tie_lo_3), .B1(tie_lo_3), .Y());
+  (* keep *) sg13g2_buf_4 u_buf (.A(tie_lo_3), .X());
+
+endmodule
diff --git a/tb/agrigento_chan_tb.sv b/tb/agrigento_chan_tb.sv
index ed803c4..1ebaabf 100644
--- a/tb/agrigento_chan_tb.sv
+++ b/tb/agrigento_chan_tb.sv
@@ -23,6 +23,10 @@ module agrigento_chan_tb;
   localparam logic [12:0] REG_TABLE0 = 13'h0800;
   localparam logic [12:0] REG_TABLE1 = 13'h1000;
 
+  localparam logic [7:0] VERSION = 8'h04;
+  localparam int MUTE_BIT = 1;
+  localparam int FRAME_BEATS = 8;
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -56,6 +60,13 @@ module agrigento_chan_tb;
   localparam int START_SETTLE = 8;
   localparam int CORE_LEAD_STEPS = 4;
 
+  // mute writes in a case: core cycles between them, stream cycles kept clear
+  // ahead of a non-blocking operation, and input gaps added in the mute run
+  localparam int MUTE_SPACING = 60;
+  localparam int MUTE_CLEARANCE = 200;
+  localparam int MUTE_PATIENCE = 160;
+  localparam int MUTE_GAP_PERCENT = 12;
+
   // a pair taken on core edge e is in CLIP_COUNT from edge e + CLIP_LATENCY on
   localparam int CLIP_LATENCY = 10;
   localparam int CLIP_MAX = 16'hffff;
@@ -200,6 +211,43 @@ module agrigento_chan_tb;
   longint unsigned window_end_cycle;
   longint unsigned window_first_cycle;
   int window_first_beat;
+  int presented_beats;
+
+  // Each CONTROL write under byte strobe 0 is kept with the core edges on
+  // which it can have been performed, from its start to one edge past its
+  // response. The frame starts seen at the ports narrow that window.
+  typedef struct {
+    longint unsigned first;
+    longint unsigned last;
+    bit value;
+    bit at_frame_start;
+  } mute_write_t;
+  mute_write_t mute_writes [$];
+  int mute_head = 0;
+  bit mute_settled = 1'b0;
+  int mute_generation = 0;
+
+  // output frames as the ports show them
+  bit frame_open;
+  bit frame_withheld;
+  int frame_first_beat;
+  int frames_presented;
+  int frames_withheld;
+
+  // mute writes that the player makes between the case's operations
+  bit mute_plan = 1'b0;
+  bit mute_plan_targeted = 1'b0;
+  bit mute_plan_gaps = 1'b0;
+  bit mute_window_guard = 1'b0;
+  int mute_spacing = MUTE_SPACING;
+  longint unsigned mute_next_cycle;
+  longint unsigned mute_wait_start;
+  int mute_steps = 0;
+  int mute_toggles = 0;
+  int mute_edge_writes = 0;
+  bit mute_covered [2][FRAME_BEATS];
+  int next_nonblocking [OPS_DEPTH + 1];
+  int window_op_at;
 
   // register shadow and identity
   logic [31:0] shadow [32];
@@ -414,43 +462,170 @@ module agrigento_chan_tb;
       fail("chan_tvalid is unknown");
     if (sampled_chan_tuser[3] !== 1'b0)
       fail($sformatf("chan_tuser[3] is %b", sampled_chan_tuser[3]));
-    if (sampled_chan_tvalid !== 1'b1) return;
-    if (!sampled_core_rst_n && core_low_edges >= 1)
+    if (sampled_chan_tvalid === 1'b1 && !sampled_core_rst_n && core_low_edges >= 1)
       fail("a channel beat after the first edge of a core reset");
-    case (out_mode)
-      OUT_SILENT: fail($sformatf("channel beat tuser %h tdata %h where chan_tvalid must stay low",
-                                 sampled_chan_tuser, sampled_chan_tdata));
-      OUT_CHECK: begin
-        if (beat_count >= expect_count)
-          fail($sformatf("extra channel beat %0d (the case has %0d): tuser %h tdata %h",
-                         beat_count, expect_count, sampled_chan_tuser, sampled_chan_tdata));
-        beat = {3'b000, sampled_chan_tuser, sampled_chan_tdata};
-        if (beat !== expected[beat_count])
-          fail($sformatf("beat %0d (frame %0d): expected tuser %h tdata %h, got tuser %h tdata %h",
-                         beat_count, beat_count / 8, expected[beat_count][36:32],
-                         expected[beat_count][31:0], sampled_chan_tuser, sampled_chan_tdata));
-        if (sampled_chan_tuser[4]) window_frame_start();
-        beat_count = beat_count + 1;
-      end
-      default: ;
-    endcase
+    if (sampled_chan_tvalid === 1'b1 && out_mode == OUT_SILENT)
+      fail($sformatf("channel beat tuser %h tdata %h where chan_tvalid must stay low",
+                     sampled_chan_tuser, sampled_chan_tdata));
+    if (out_mode != OUT_CHECK) return;
+
+    beat = {3'b000, sampled_chan_tuser, sampled_chan_tdata};
+    if (sampled_chan_tuser[4] === 1'b1) begin
+      frame_start_seen(beat);
+    end else if (sampled_chan_tvalid === 1'b1) begin
+      if (frame_withheld)
+        fail($sformatf("beat %0d on chan_tvalid inside withheld frame %0d", beat_count,
+                       frame_first_beat / FRAME_BEATS));
+      if (beat_count >= expect_count)
+        fail($sformatf("extra channel beat %0d (the case has %0d): tuser %h tdata %h",
+                       beat_count, expect_count, sampled_chan_tuser, sampled_chan_tdata));
+      if (beat !== expected[beat_count])
+        fail($sformatf("beat %0d (frame %0d): expected tuser %h tdata %h, got tuser %h tdata %h",
+                       beat_count, beat_count / FRAME_BEATS, expected[beat_count][36:32],
+                       expected[beat_count][31:0], sampled_chan_tuser, sampled_chan_tdata));
+      beat_count = beat_count + 1;
+      presented_beats = presented_beats + 1;
+    end else if (frame_open && frame_withheld && beat_count < frame_first_beat + FRAME_BEATS &&
+                 beat_count < expect_count && beat === expected[beat_count]) begin
+      // Withheld beats keep their data, but gaps can fall between them, so
+      // each is taken at the first edge that shows it.
+      beat_count = beat_count + 1;
+    end
+  endtask
+
+  // A frame-start beat seen now entered the output register on the previous
+  // edge, so it takes mute as it stood after the edge before that.
+  task automatic frame_start_seen(input logic [39:0] beat);
+    bit withheld;
+    int decision;
+    longint unsigned decided;
+
+    withheld = sampled_chan_tvalid !== 1'b1;
+    if (frame_open && beat_count != frame_first_beat + FRAME_BEATS)
+      fail($sformatf("%s frame %0d ended after %0d of its %0d beats",
+                     frame_withheld ? "withheld" : "presented", frame_first_beat / FRAME_BEATS,
+                     beat_count - frame_first_beat, FRAME_BEATS));
+    if (beat_count >= expect_count)
+      fail($sformatf("extra frame start (the case has %0d beats): tvalid %b tuser %h tdata %h",
+                     expect_count, sampled_chan_tvalid, sampled_chan_tuser, sampled_chan_tdata));
+
+    // frame start rides only on a valid beat, so without chan_tvalid it
+    // marks a withheld frame
+    decided = core_cycle - 2;
+    decision = mute_decision(decided);
+    if (decision == 0 && withheld)
+      fail($sformatf("chan_tuser[4] without chan_tvalid at frame %0d, where mute is 0",
+                     beat_count / FRAME_BEATS));
+    if (decision == 1 && !withheld)
+      fail($sformatf("frame %0d presented, where mute was set before it started",
+                     beat_count / FRAME_BEATS));
+    if (decision == 2) mute_resolve(decided, withheld);
+
+    if (beat !== expected[beat_count])
+      fail($sformatf("frame start %0d (frame %0d, %s): expected tuser %h tdata %h, got tuser %h tdata %h",
+                     beat_count, beat_count / FRAME_BEATS, withheld ? "withheld" : "presented",
+                     expected[beat_count][36:32], expected[beat_count][31:0], sampled_chan_tuser,
+                     sampled_chan_tdata));
+    window_frame_start(withheld);
+
+    frame_open = 1'b1;
+    frame_withheld = withheld;
+    frame_first_beat = beat_count;
+    beat_count = beat_count + 1;
+    if (withheld) begin
+      frames_withheld = frames_withheld + 1;
+    end else begin
+      frames_presented = frames_presented + 1;
+      presented_beats = presented_beats + 1;
+    end
   endtask
 
-  task automatic window_frame_start();
+  // The throughput figure counts presented beats, so mute stays 0 from before
+  // the window opens until it closes. One withheld frame of 8 beats in a
+  // window of 2,000 cycles would give 1.992, under the goal of 2.0.
+  task automatic window_frame_start(input bit withheld);
     real figure;
     if (window_marked && !window_started && core_cycle >= window_open_cycle) begin
       window_started = 1'b1;
       window_first_cycle = core_cycle;
-      window_first_beat = beat_count;
+      window_first_beat = presented_beats;
+      if (mute_shadow()) fail("mute is set as the gap-free window opens");
     end else if (window_started && !figure_done && window_end_marked &&
                  core_cycle > window_end_cycle) begin
-      figure = 2.0 * real'(beat_count - window_first_beat) /
+      figure = 2.0 * real'(presented_beats - window_first_beat) /
                real'(core_cycle - window_first_cycle);
       figure_done = 1'b1;
       $display("FIGURE samples_per_cycle %0.3f", figure);
-      $display("window of %0d beats over %0d core cycles", beat_count - window_first_beat,
+      $display("window of %0d beats over %0d core cycles", presented_beats - window_first_beat,
                core_cycle - window_first_cycle);
     end
+    if (window_started && !figure_done && withheld)
+      fail($sformatf("frame %0d withheld inside the gap-free window", beat_count / FRAME_BEATS));
+  endtask
+
+  // output frames and mute writes back to their state after a core reset
+  task automatic frame_reset();
+    frame_open = 1'b0;
+    frame_withheld = 1'b0;
+  endtask
+
+  always @(negedge core_rst_n) begin
+    mute_writes.delete();
+    mute_head = 0;
+    mute_settled = 1'b0;
+    mute_generation = mute_generation + 1;
+    frame_reset();
+  end
+
+  function automatic bit mute_shadow();
+    return shadow[5'(REG_CONTROL >> 2)][MUTE_BIT];
+  endfunction
+
+  // mute after edge e: 0 or 1, or 2 while a write that changes it can have
+  // been performed on either side of e
+  function automatic int mute_decision(input longint unsigned edge_number);
+    bit value;
+    bit either;
+    while (mute_head < mute_writes.size() && mute_writes[mute_head].last <= edge_number) begin
+      mute_settled = mute_writes[mute_head].value;
+      mute_head = mute_head + 1;
+    end
+    value = mute_settled;
+    either = 1'b0;
+    for (int i = mute_head; i < mute_writes.size() && mute_writes[i].first <= edge_number; i++)
+      if (mute_writes[i].value != value) either = 1'b1;
+    return either ? 2 : int'(value);
+  endfunction
+
+  // the decision at an edge inside a write's window tells on which side of
+  // that edge the write was performed
+  task automatic mute_resolve(input longint unsigned edge_number, input bit withheld);
+    if (mute_head + 1 < mute_writes.size() && mute_writes[mute_head + 1].first <= edge_number) return;
+    if (!mute_writes[mute_head].at_frame_start) mute_edge_writes = mute_edge_writes + 1;
+    mute_writes[mute_head].at_frame_start = 1'b1;
+    if (withheld == mute_writes[mute_head].value) mute_writes[mute_head].last = edge_number;
+    else mute_writes[mute_head].first = edge_number + 1;
+  endtask
+
+  function automatic int mute_open(input bit value);
+    mute_write_t write;
+    write.first = core_cycle;
+    write.last = 64'hffff_ffff_ffff_ffff;
+    write.value = value;
+    write.at_frame_start = 1'b0;
+    mute_writes.push_back(write);
+    return mute_writes.size() - 1;
+  endfunction
+
+  // The write was performed between its handshake and one edge past its
+  // response. Frame decisions seen earlier must agree with that.
+  task automatic mute_close(input int index, input longint unsigned handshake,
+                            input longint unsigned visible);
+    if (mute_writes[index].first < handshake) mute_writes[index].first = handshake;
+    if (mute_writes[index].last > visible + 1) mute_writes[index].last = visible + 1;
+    if (mute_writes[index].first > mute_writes[index].last)
+      fail($sformatf("frame decisions put the CONTROL write of mute %0d outside core edges %0d to %0d",
+                     mute_writes[index].value, handshake, visible + 1));
   endtask
 
   // case player
@@ -495,6 +670,8 @@ module agrigento_chan_tb;
     if (next_blocking[ops_started] < ops_count && op_at(next_blocking[ops_started]) <= stim_index)
       pause = 1'b1;
 
+    if (mute_plan_gaps && !pause && $urandom_range(99) < MUTE_GAP_PERCENT) pause = 1'b1;
+
     if (pause || stim_index >= stim_count) begin
       drive_idle();
     end else begin
@@ -548,8 +725,14 @@ module agrigento_chan_tb;
                      expected_taps));
 
     next_blocking[ops_count] = ops_count;
-    for (int i = ops_count - 1; i >= 0; i--)
+    next_nonblocking[ops_count] = ops_count;
+    for (int i = ops_count - 1; i >= 0; i--) begin
       next_blocking[i] = op_blocking(i) ? i : next_blocking[i + 1];
+      next_nonblocking[i] = op_blocking(i) ? next_nonblocking[i + 1] : i;
+    end
+    window_op_at = STIM_DEPTH;
+    for (int i = ops_count - 1; i >= 0; i--)
+      if (ops[i][62:56] == 7'h0a) window_op_at = op_at(i);
 
     $display("case %s: %0d stream cycles, %0d operations, %0d beats, %0d states", name,
              stim_count, ops_count, expect_count, state_count);
@@ -571,6 +754,12 @@ module agrigento_chan_tb;
     case_done = 1'b0;
     case_abort = 1'b0;
     beat_count = 0;
+    presented_beats = 0;
+    frames_presented = 0;
+    frames_withheld = 0;
+    frame_reset();
+    mute_next_cycle = core_cycle + 64'(mute_spacing);
+    mute_wait_start = mute_next_cycle;
     window_marked = 1'b0;
     window_end_marked = 1'b0;
     window_started = 1'b0;
@@ -582,13 +771,75 @@ module agrigento_chan_tb;
   task automatic run_operations();
     while (!case_done && !case_abort) begin
       @(posedge axi_clk);
-      if (ops_finished < ops_started && !case_abort) begin
+      if (mute_plan && mute_write_due()) begin
+        mute_plan_write();
+      end else if (ops_finished < ops_started && !case_abort) begin
         run_operation(ops_finished);
         ops_finished = ops_finished + 1;
       end
     end
   endtask
 
+  // beats of the current output frame already out, less one; 7 between frames
+  function automatic int frame_position();
+    if (!frame_open || beat_count - frame_first_beat >= FRAME_BEATS) return FRAME_BEATS - 1;
+    return beat_count - frame_first_beat - 1;
+  endfunction
+
+  // every fifth write leaves mute as it is
+  function automatic bit mute_keeps();
+    return mute_steps % 5 == 4;
+  endfunction
+
+  // each beat position is taken in turn, once setting and once clearing mute
+  function automatic int mute_target();
+    return (mute_toggles / 2) % FRAME_BEATS;
+  endfunction
+
+  // A mute write may hold back a blocking operation, which only lengthens its
+  // pause, but never a non-blocking one, whose distances the case fixes.
+  function automatic bit mute_write_due();
+    int next;
+    if (case_stop || case_abort) return 1'b0;
+    if (ops_finished < ops_started && !op_blocking(ops_finished)) return 1'b0;
+    next = next_nonblocking[ops_finished];
+    if (next < ops_count && op_at(next) <= stim_index + MUTE_CLEARANCE) return 1'b0;
+
+    // close ahead of the window, mute is only cleared, and without delay
+    if (mute_window_guard) begin
+      if (window_marked && !figure_done) return 1'b0;
+      if (!window_marked && stim_index + 3 * MUTE_CLEARANCE >= window_op_at) return mute_shadow();
+    end
+
+    if (core_cycle < mute_next_cycle) return 1'b0;
+    if (mute_plan_targeted && !mute_keeps() && frame_position() != mute_target() &&
+        core_cycle < mute_wait_start + 64'(MUTE_PATIENCE))
+      return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A write that keeps mute leaves out byte strobe 0 and inverts both bits,
+  // which must then stay as they are. The others invert mute, keep run and
+  // fill the unnamed bits at random.
+  task automatic mute_plan_write();
+    logic [31:0] data;
+    logic [3:0] strobe;
+    data = $urandom();
+    if (mute_keeps()) begin
+      strobe = 4'($urandom_range(7)) << 1;
+      data[1:0] = ~shadow[5'(REG_CONTROL >> 2)][1:0];
+    end else begin
+      strobe = 4'($urandom()) | 4'b0001;
+      data[1:0] = {!mute_shadow(), shadow[5'(REG_CONTROL >> 2)][0]};
+      mute_covered[data[1]][frame_position()] = 1'b1;
+      mute_toggles = mute_toggles + 1;
+    end
+    write_okay(REG_CONTROL, data, strobe);
+    mute_steps = mute_steps + 1;
+    mute_next_cycle = core_cycle + 64'(mute_spacing) + 64'($urandom_range(mute_spacing));
+    mute_wait_start = mute_next_cycle;
+  endtask
+
   task automatic play_case();
     start_case();
     run_operations();
@@ -608,6 +859,9 @@ module agrigento_chan_tb;
     kind = ops[index][62:56];
     address = ops[index][44:32];
     data = ops[index][31:0];
+
+    // the cases leave mute at 0, so their CONTROL writes and reads carry the bench's
+    if ({address[12:2], 2'b00} == REG_CONTROL) data[MUTE_BIT] = mute_shadow();
     where = $sformatf("operation %0d (kind %h, address %h, data %h, stream index %0d)", index,
                       ops[index][63:56], address, data, stim_index);
     case (kind)
@@ -711,6 +965,7 @@ module agrigento_chan_tb;
                      beats));
     $display("core reset in the case: %0d of %0d beats ahead of it arrived", beat_count, beats);
     beat_count = beats;
+    frame_reset();
     shadow_reset();
     settle_core();
     out_mode = OUT_CHECK;
@@ -793,7 +1048,7 @@ module agrigento_chan_tb;
   function automatic logic [31:0] rw_mask(input logic [12:0] address);
     logic [12:0] word;
     word = {address[12:2], 2'b00};
-    if (word == REG_CONTROL) return 32'h0000_0001;
+    if (word == REG_CONTROL) return 32'h0000_0003;
     if (word == REG_SEG_COUNT_LO) return 32'hffff_fff0;
     if (word >= REG_SEG_DELAY_LO && word <= REG_SEG_COUNT_HI)
       return word[2] ? 32'h0000_ffff : 32'hffff_ffff;
@@ -860,6 +1115,9 @@ module agrigento_chan_tb;
     bit address_done;
     bit data_done;
     bit visible;
+    bit control_write;
+    int mute_index;
+    int generation;
 
     responded = 1'b0;
     resp = 2'bxx;
@@ -867,6 +1125,9 @@ module agrigento_chan_tb;
     if (!axi_rst_n) return;
     write_start_cycle = axi_cycle;
     write_starts = write_starts + 1;
+    control_write = {address[12:2], 2'b00} == REG_CONTROL && strobe[0];
+    if (control_write) mute_index = mute_open(data[MUTE_BIT]);
+    generation = mute_generation;
 
     address_done = 1'b0;
     data_done = 1'b0;
@@ -941,6 +1202,8 @@ module agrigento_chan_tb;
     end
     s_axil_bready <= #(DRIVE_DELAY_NS) 1'b0;
     write_response_cycle = axi_cycle;
+    if (control_write && generation == mute_generation)
+      mute_close(mute_index, write_handshake_core, write_visible_core);
     if (bench_judging && resp !== RESP_OKAY && resp !== RESP_SLVERR)
       fail($sformatf("write response %b from %h", resp, address));
   endtask
@@ -1180,7 +1443,7 @@ module agrigento_chan_tb;
 
   task automatic read_id();
     read_okay(REG_ID, id_value);
-    if (id_value[31:16] !== 16'h4348 || id_value[15:8] !== 8'h03 || id_value[7:4] !== 4'h0)
+    if (id_value[31:16] !== 16'h4348 || id_value[15:8] !== VERSION || id_value[7:4] !== 4'h0)
       fail($sformatf("ID %h", id_value));
     taps = int'(id_value[3:0]);
     if (taps < 3 || taps > 6) fail($sformatf("ID gives TAPS = %0d, outside 3 to 6", taps));
@@ -1227,17 +1490,23 @@ module agrigento_chan_tb;
     shadow_reset();
     wait (clocks_set);
     case (test_name)
-      "workload", "segments", "hold", "clip": begin
+      "workload": run_workload();
+      "segments", "hold", "clip": begin
         load_case(test_name);
         reset_at_start();
         play_case();
       end
       "regs": run_regs();
       "core_reset": run_core_reset();
-      "axi_reset": run_axi_reset();
+      "axi_reset": begin
+        run_reset_both();
+        next_part("axi_reset");
+        run_axi_reset();
+      end
       "reset_sweep": run_reset_sweep();
       "reset_both": run_reset_both();
       "ratio": run_ratio();
+      "mute": run_mute();
       default: fail("unknown test");
     endcase
     repeat (4) @(posedge core_clk);
@@ -1252,7 +1521,8 @@ module agrigento_chan_tb;
     if ($value$plusargs("test=%s", name)) begin
       if (name == "workload") limit_us = 1200.0;
       if (name == "segments" || name == "reset_sweep") limit_us = 800.0;
-      if (name == "hold" || name == "regs") limit_us = 400.0;
+      if (name == "hold" || name == "regs" || name == "axi_reset") limit_us = 400.0;
+      if (name == "mute") limit_us = 2000.0;
       if (name == "clip") limit_us = 800.0;
       if (name == "ratio") limit_us = 1800.0;
     end
@@ -1346,9 +1616,20 @@ module agrigento_chan_tb;
 
     // byte strobes on every RW register
     for (int word = 8; word <= 21; word++) strobe_test(13'(4 * word));
+
+    // mute under each strobe, with run at 0 and bits 3:2 against bit 1
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      value = pattern(strobe + 500);
+      value[3:0] = {{2{mute_shadow()}}, !mute_shadow(), 1'b0};
+      write_okay(REG_CONTROL, value, 4'(strobe));
+      read_expect(REG_CONTROL, shadow[5'(REG_CONTROL >> 2)]);
+    end
     write_okay(REG_CONTROL, 32'hffff_fffe);
-    read_expect(REG_CONTROL, 32'h0);
-    write_okay(REG_CONTROL, 32'hffff_ffff, 4'b1110);
+    read_expect(REG_CONTROL, 32'h2);
+    write_okay(REG_CONTROL, 32'hffff_fffd, 4'b1110);
+    read_expect(REG_CONTROL, 32'h2);
+    read_expect(REG_STATUS, 32'h0);
+    write_okay(REG_CONTROL, 32'h0000_ff00, 4'b0011);
     read_expect(REG_CONTROL, 32'h0);
     read_expect(REG_STATUS, 32'h0);
     write_okay(REG_CONTROL, 32'h1, 4'b0001);
@@ -1469,6 +1750,16 @@ module agrigento_chan_tb;
     stream_mode = STREAM_RANDOM;
     wait_state(STATE_RUNNING);
     read_expect(REG_STATUS, {30'h0, STATE_RUNNING});
+
+    // mute leaves the run as it is
+    write_okay(REG_CONTROL, 32'h3);
+    read_expect(REG_CONTROL, 32'h3);
+    read_expect(REG_STATUS, {30'h0, STATE_RUNNING});
+    write_okay(REG_CONTROL, 32'h0, 4'b1110);
+    read_expect(REG_CONTROL, 32'h3);
+    write_okay(REG_CONTROL, 32'h1, 4'b0001);
+    read_expect(REG_CONTROL, 32'h1);
+    read_expect(REG_STATUS, {30'h0, STATE_RUNNING});
     read_expect(REG_SWAP_COUNT, 32'h1);
     take_snapshot(count, state, delay, phase);
     if (state !== STATE_RUNNING || count[0] !== 1'b0 || count < 48)
@@ -1527,6 +1818,7 @@ module agrigento_chan_tb;
     int target;
     int beats_before;
     realtime reset_time;
+    bit muted;
 
     load_case("short");
     reset_at_start();
@@ -1536,13 +1828,25 @@ module agrigento_chan_tb;
       run_operations();
     join_none
 
+    // mute is set two frames into the case, and the reset then falls three
+    // beats into a withheld frame
     target = (expect_count / 16) * 8 + 3;
+    muted = 1'b0;
     forever begin
       @(posedge core_clk);
       if (case_done) fail("the case ended before the point chosen for the core reset");
-      if (beat_count >= target && ops_finished == ops_started &&
+      if (!muted && beat_count >= 2 * FRAME_BEATS && ops_finished == ops_started &&
+          (ops_started >= ops_count || op_at(ops_started) > stim_index + 40)) begin
+        ops_hold = 1'b1;
+        write_okay(REG_CONTROL, {30'h0, 1'b1, shadow[5'(REG_CONTROL >> 2)][0]});
+        ops_hold = 1'b0;
+        muted = 1'b1;
+      end
+      if (muted && beat_count >= target && ops_finished == ops_started &&
           (ops_started >= ops_count || op_at(ops_started) > stim_index + 4)) break;
     end
+    if (frames_withheld == 0 || frame_open && !frame_withheld)
+      fail("the core reset was meant to fall inside a withheld frame");
     ops_hold = 1'b1;
     #(RESET_SKEW_NS);
     core_rst_n = 1'b0;
@@ -1555,12 +1859,13 @@ module agrigento_chan_tb;
     case_abort = 1'b1;
     #(reset_time + core_reset_ns - $realtime);
     core_rst_n = 1'b1;
-    $display("core reset after %0d of %0d beats, stream index %0d", beats_before, expect_count,
-             stim_index);
+    $display("core reset after %0d of %0d beats, stream index %0d, %0d frames withheld",
+             beats_before, expect_count, stim_index, frames_withheld);
 
-    // an access in the first axi_clk cycle after the reset
+    // an access in the first axi_clk cycle after the reset, then mute cleared
     shadow_reset();
     write_okay(REG_SEG_DELAY_LO, 32'h5a5a_0ff0);
+    read_expect(REG_CONTROL, 32'h0);
     read_expect(REG_SEG_DELAY_LO, 32'h5a5a_0ff0);
     write_okay(REG_SEG_DELAY_LO, 32'h0);
     check_registers(1'b1, 1'b0);
@@ -1871,7 +2176,7 @@ module agrigento_chan_tb;
 
   // stream and output checks back to their start values
   task automatic next_part(input string name);
-    $display("ratio: %s", name);
+    $display("part: %s", name);
     stream_mode = STREAM_IDLE;
     out_mode = OUT_IGNORE;
     random_valid_percent = 100;
@@ -1879,4 +2184,57 @@ module agrigento_chan_tb;
     pairs_presented = 0;
   endtask
 
+  // The throughput run sets and clears mute between its swaps and gaps
+  // outside the gap-free window, where it must stay 0.
+  task automatic run_workload();
+    load_case("workload");
+    reset_at_start();
+    mute_spacing = 30 * MUTE_SPACING;
+    mute_plan = 1'b1;
+    mute_window_guard = 1'b1;
+    play_case();
+    mute_plan = 1'b0;
+    $display("workload: %0d mute writes outside the window, %0d frames presented, %0d withheld",
+             mute_steps, frames_presented, frames_withheld);
+    if (mute_toggles < 4 || frames_withheld == 0)
+      fail("mute was not toggled outside the window as planned");
+  endtask
+
+  // Mute is set and cleared at every beat position of a frame through the
+  // hold case's stops, drains and restarts and the segments case's swaps,
+  // with input gaps added. A write whose window holds a frame start is one
+  // performed on that frame start's edge or an edge near it. Each case ends
+  // with mute set, and the reset ahead of the next must clear it.
+  task automatic run_mute();
+    string names [2];
+    names = '{"hold", "segments"};
+    foreach (names[i]) begin
+      load_case(names[i]);
+      reset_at_start();
+      read_expect(REG_CONTROL, 32'h0);
+      mute_plan = 1'b1;
+      mute_plan_targeted = 1'b1;
+      mute_plan_gaps = 1'b1;
+      play_case();
+      mute_plan = 1'b0;
+      mute_plan_gaps = 1'b0;
+      if (!mute_shadow()) write_okay(REG_CONTROL, 32'h2);
+      read_expect(REG_CONTROL, shadow[5'(REG_CONTROL >> 2)]);
+      $display("mute %s: %0d frames presented, %0d withheld, %0d writes so far", names[i],
+               frames_presented, frames_withheld, mute_steps);
+      if (frames_presented == 0 || frames_withheld == 0)
+        fail($sformatf("the %s case saw no frame of one kind", names[i]));
+    end
+    for (int value = 0; value < 2; value++)
+      for (int position = 0; position < FRAME_BEATS; position++)
+        if (!mute_covered[value][position])
+          fail($sformatf("mute was never %s with %0d beats of the frame out", value ? "set" : "cleared",
+                         position + 1));
+    reset_at_start();
+    read_expect(REG_CONTROL, 32'h0);
+    $display("mute: %0d writes, %0d of them with a frame start inside their window", mute_steps,
+             mute_edge_writes);
+    if (mute_edge_writes < 8) fail("too few mute writes met a frame start");
+  endtask
+
 endmodule
