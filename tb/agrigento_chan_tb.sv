`timescale 1ns / 1ps

module agrigento_chan_tb;

  // register map
  localparam logic [12:0] REG_ID = 13'h0000;
  localparam logic [12:0] REG_CONTROL = 13'h0004;
  localparam logic [12:0] REG_STATUS = 13'h0008;
  localparam logic [12:0] REG_FLAGS = 13'h000C;
  localparam logic [12:0] REG_SWAP_COUNT = 13'h0010;
  localparam logic [12:0] REG_SEG_CTRL = 13'h0014;
  localparam logic [12:0] REG_SNAP_CTRL = 13'h0018;
  localparam logic [12:0] REG_SEG_DELAY_LO = 13'h0020;
  localparam logic [12:0] REG_SEG_DELAY_HI = 13'h0024;
  localparam logic [12:0] REG_SEG_PHASE_LO = 13'h0038;
  localparam logic [12:0] REG_SEG_PHASE_HI = 13'h003C;
  localparam logic [12:0] REG_SEG_PACCEL_LO = 13'h0048;
  localparam logic [12:0] REG_SEG_COUNT_LO = 13'h0050;
  localparam logic [12:0] REG_SEG_COUNT_HI = 13'h0054;
  localparam logic [12:0] REG_SNAP_COUNT_LO = 13'h0060;
  localparam logic [12:0] REG_PFB_COEF = 13'h0400;
  localparam logic [12:0] REG_TABLE0 = 13'h0800;
  localparam logic [12:0] REG_TABLE1 = 13'h1000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] STATE_HELD = 2'd0;
  localparam logic [1:0] STATE_WAIT_START = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;

  // clocks and resets
  localparam real AXI_TIMED_NS = 17.391;
  localparam real AXI_FIRST_EDGE_NS = 3.7;
  localparam real SAMPLE_LEAD_NS = 0.1;
  localparam real RESET_SKEW_NS = 1.3;

  // the core reset of the release check is released this long after an edge
  localparam real RELEASE_NS = 4.0;

  // inputs change this long after the rising edge, clear of any race with a
  // clock gate or a netlist at the edge itself
  localparam real DRIVE_DELAY_NS = 1.0;

  // case storage
  localparam int STIM_DEPTH = 65536;
  localparam int OPS_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 65536;
  localparam int STATE_DEPTH = 65536;

  // limits in cycles
  localparam int WAIT_LIMIT = 5000;
  localparam int AXI_LIMIT = 4000;
  localparam int EXTRA_BEAT_WAIT = 200;
  localparam int START_SETTLE = 8;
  localparam int CORE_LEAD_STEPS = 4;

  // the window opens this many core cycles after the 8a mark, beyond the
  // 64-cycle drain bound plus a frame, so that every counted frame entered
  // the block after the mark
  localparam int WINDOW_LATENCY = 128;

  typedef enum logic [1:0] {STREAM_IDLE, STREAM_CASE, STREAM_RANDOM, STREAM_PROBE} stream_mode_t;
  typedef enum logic [1:0] {OUT_CHECK, OUT_IGNORE, OUT_SILENT} out_mode_t;

  string test_name;
  real core_period_ns;
  int core_high_ps;
  int core_low_ps;

  // +axi_period_ns=P runs axi_clk at another ratio to core_clk. The reset
  // lengths are the specification's minima in axi_clk periods.
  real axi_period_ns;
  real axi_half_ns;
  int axi_high_ps;
  int axi_low_ps;
  real core_reset_ns;
  real axi_reset_ns;
  int reset_edges;
  bit clocks_set = 1'b0;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  realtime core_rise_time = -1.0;
  realtime axi_rise_time = -1.0;
  longint unsigned core_cycle = 0;
  longint unsigned axi_cycle = 0;

  // dut ports
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic ddc_tvalid = 1'b0;
  logic [15:0] ddc_tdata = 16'h0000;
  logic chan_tvalid;
  logic [31:0] chan_tdata;
  logic [4:0] chan_tuser;
  logic [127:0] fb_in_data;
  logic [15:0] fb_in_side;
  logic [127:0] fb_out_data;
  logic [15:0] fb_out_side;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  agrigento_chan dut (.*);

  // values sampled just ahead of each rising edge
  logic sampled_core_rst_n;
  logic sampled_chan_tvalid;
  logic [31:0] sampled_chan_tdata;
  logic [4:0] sampled_chan_tuser;
  logic [143:0] sampled_frame_bus;
  logic sampled_axi_rst_n;
  logic sampled_axi_core_rst_n;
  logic sampled_awvalid;
  logic sampled_awready;
  logic sampled_wvalid;
  logic sampled_wready;
  logic sampled_bvalid;
  logic sampled_bready;
  logic [1:0] sampled_bresp;
  logic sampled_arvalid;
  logic sampled_arready;
  logic sampled_rvalid;
  logic sampled_rready;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;

  // judgement starts once a reset has acted
  bit chan_judge = 1'b0;
  bit axi_judge = 1'b0;
  bit bench_judging = 1'b1;

  // case contents
  logic [19:0] stim [STIM_DEPTH];
  logic [95:0] ops [OPS_DEPTH];
  logic [39:0] expected [EXPECT_DEPTH];
  logic [143:0] states [STATE_DEPTH];
  int stim_count;
  int ops_count;
  int expect_count;
  int state_count;
  int next_blocking [OPS_DEPTH + 1];

  // player state
  stream_mode_t stream_mode = STREAM_IDLE;
  out_mode_t out_mode = OUT_IGNORE;
  int stim_index;
  int ops_started;
  int ops_finished;
  bit ops_hold;
  bit case_stop;
  bit case_done;
  bit case_abort;
  int beat_count;
  int random_valid_percent = 100;
  longint unsigned random_pair_limit = 0;
  longint unsigned pairs_presented = 0;
  longint unsigned probe_cycle = 0;
  bit random_axi_on = 1'b0;
  bit random_axi_running = 1'b0;

  // gap-free window
  bit window_marked;
  bit window_end_marked;
  bit window_started;
  bit figure_done;
  longint unsigned window_open_cycle;
  longint unsigned window_end_cycle;
  longint unsigned window_first_cycle;
  int window_first_beat;

  // register shadow and identity
  logic [31:0] shadow [32];
  logic [7:0] shadow_coef [96];
  int taps = 0;
  int coef_count = 0;
  logic [31:0] id_value;

  // master bookkeeping for the reset sweep
  int write_starts = 0;
  int read_starts = 0;
  int write_handshakes = 0;
  longint unsigned write_start_cycle;
  longint unsigned read_start_cycle;
  longint unsigned write_handshake_cycle;
  longint unsigned read_handshake_cycle;
  longint unsigned write_visible_cycle;
  longint unsigned read_visible_cycle;
  longint unsigned write_response_cycle;
  longint unsigned read_response_cycle;
  longint unsigned core_seen_cycle;
  int sweep_taken_after = 0;

  // +trace_axi prints the sampled port every axi_clk edge
  bit trace_axi = 1'b0;
  initial trace_axi = $test$plusargs("trace_axi");

  // +cases=DIR reads the cases from another folder, and +taps=N expects that
  // TAPS in ID and in the cases
  string case_root = "tests/cases";
  int expected_taps = 0;
  initial begin
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("taps=%d", expected_taps));
  end

  // monitor state
  int core_low_edges = 0;
  int axi_core_low_edges = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit write_response_waiting = 1'b0;
  bit read_response_waiting = 1'b0;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  logic [143:0] frame_bus_sent [4];

  // reporting

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, axi cycle %0d, %0t)", test_name, message,
             core_cycle, axi_cycle, $realtime);
    $fatal(1, "bench failure");
  endfunction

  // clocks

  initial begin
    core_period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 1000.0) / 2;
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;

    axi_period_ns = AXI_TIMED_NS;
    void'($value$plusargs("axi_period_ns=%f", axi_period_ns));
    axi_half_ns = axi_period_ns / 2.0;
    axi_high_ps = int'(axi_period_ns * 1000.0) / 2;
    axi_low_ps = int'(axi_period_ns * 1000.0) - axi_high_ps;

    // minimum reset lengths, and the release check's core reset in whole
    // core cycles
    core_reset_ns = 5.0 * axi_period_ns;
    axi_reset_ns = 3.0 * axi_period_ns;
    reset_edges = int'($ceil(core_reset_ns / core_period_ns));
    clocks_set = 1'b1;

    forever begin
      #(real'(core_low_ps) / 1000.0 - SAMPLE_LEAD_NS);
      sample_core();
      #(SAMPLE_LEAD_NS);
      core_rise_time = $realtime;
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(AXI_FIRST_EDGE_NS - SAMPLE_LEAD_NS);
    forever begin
      sample_axi();
      #(SAMPLE_LEAD_NS);
      axi_rise_time = $realtime;
      axi_cycle = axi_cycle + 1;
      axi_clk = 1'b1;
      #(real'(axi_high_ps) / 1000.0 - SAMPLE_LEAD_NS);
      check_ready_in_reset();
      #(SAMPLE_LEAD_NS);
      axi_clk = 1'b0;
      #(real'(axi_low_ps) / 1000.0 - SAMPLE_LEAD_NS);
    end
  end

  task automatic sample_core();
    sampled_core_rst_n = core_rst_n;
    sampled_chan_tvalid = chan_tvalid;
    sampled_chan_tdata = chan_tdata;
    sampled_chan_tuser = chan_tuser;
    sampled_frame_bus = {fb_out_side, fb_out_data};
  endtask

  task automatic sample_axi();
    sampled_axi_rst_n = axi_rst_n;
    sampled_axi_core_rst_n = core_rst_n;
    sampled_awvalid = s_axil_awvalid;
    sampled_awready = s_axil_awready;
    sampled_wvalid = s_axil_wvalid;
    sampled_wready = s_axil_wready;
    sampled_bvalid = s_axil_bvalid;
    sampled_bready = s_axil_bready;
    sampled_bresp = s_axil_bresp;
    sampled_arvalid = s_axil_arvalid;
    sampled_arready = s_axil_arready;
    sampled_rvalid = s_axil_rvalid;
    sampled_rready = s_axil_rready;
    sampled_rdata = s_axil_rdata;
    sampled_rresp = s_axil_rresp;
    check_ready_in_reset();
  endtask

  task automatic check_ready_in_reset();
    if (axi_judge && !axi_rst_n) begin
      assert ({s_axil_awready, s_axil_wready, s_axil_arready} === 3'b000)
      else fail($sformatf("ready %b%b%b while axi_rst_n is asserted", s_axil_awready,
                          s_axil_wready, s_axil_arready));
    end
  endtask

  // frame bus, channel output and stream, every core_clk edge

  initial begin
    frame_bus_sent[0] = random_frame_bus();
    {fb_in_side, fb_in_data} = frame_bus_sent[0];
  end

  function automatic logic [143:0] random_frame_bus();
    return 144'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  always @(posedge core_clk) begin
    logic [143:0] next_frame_bus;

    // frame bus: the value sampled at edge k is seen after edge k + 1
    if (core_cycle >= 3) begin
      assert (sampled_frame_bus === frame_bus_sent[2'(core_cycle - 3)])
      else fail($sformatf("frame bus out %h, expected %h (input of two cycles earlier)",
                          sampled_frame_bus, frame_bus_sent[2'(core_cycle - 3)]));
    end
    next_frame_bus = random_frame_bus();
    frame_bus_sent[2'(core_cycle)] = next_frame_bus;
    {fb_in_side, fb_in_data} <= next_frame_bus;

    if (chan_judge) check_channel_output();

    if (!sampled_core_rst_n) core_low_edges = core_low_edges + 1;
    else core_low_edges = 0;
    if (core_low_edges >= 2) chan_judge = 1'b1;

    case (stream_mode)
      STREAM_CASE: player_step();
      STREAM_RANDOM: random_stream_step();
      STREAM_PROBE: probe_step();
      default: drive_idle();
    endcase
  end

  // every chan_* change falls on a rising core_clk edge
  always @(chan_tvalid or chan_tdata or chan_tuser) begin
    if (chan_judge) begin
      assert ($realtime == core_rise_time)
      else fail($sformatf("chan_* changed %0.3f ns after the last rising core_clk edge",
                          $realtime - core_rise_time));
    end
  end

  task automatic drive_idle();
    ddc_tvalid <= #(DRIVE_DELAY_NS) 1'b0;
    ddc_tdata <= #(DRIVE_DELAY_NS) 16'($urandom());
  endtask

  task automatic random_stream_step();
    logic valid;
    valid = ($urandom_range(99) < random_valid_percent) && (pairs_presented < random_pair_limit);
    ddc_tvalid <= #(DRIVE_DELAY_NS) valid;
    ddc_tdata <= #(DRIVE_DELAY_NS) 16'($urandom());
    if (valid) pairs_presented = pairs_presented + 1;
  endtask

  // one valid pair, taken on the edge numbered probe_cycle
  task automatic probe_step();
    ddc_tvalid <= #(DRIVE_DELAY_NS) (core_cycle + 1 == probe_cycle);
    ddc_tdata <= #(DRIVE_DELAY_NS) 16'($urandom());
  endtask

  task automatic check_channel_output();
    logic [39:0] beat;
    if (sampled_chan_tvalid !== 1'b0 && sampled_chan_tvalid !== 1'b1)
      fail("chan_tvalid is unknown");
    if (sampled_chan_tuser[3] !== 1'b0)
      fail($sformatf("chan_tuser[3] is %b", sampled_chan_tuser[3]));
    if (sampled_chan_tvalid !== 1'b1) return;
    if (!sampled_core_rst_n && core_low_edges >= 1)
      fail("a channel beat after the first edge of a core reset");
    case (out_mode)
      OUT_SILENT: fail($sformatf("channel beat tuser %h tdata %h where chan_tvalid must stay low",
                                 sampled_chan_tuser, sampled_chan_tdata));
      OUT_CHECK: begin
        if (beat_count >= expect_count)
          fail($sformatf("extra channel beat %0d (the case has %0d): tuser %h tdata %h",
                         beat_count, expect_count, sampled_chan_tuser, sampled_chan_tdata));
        beat = {3'b000, sampled_chan_tuser, sampled_chan_tdata};
        if (beat !== expected[beat_count])
          fail($sformatf("beat %0d (frame %0d): expected tuser %h tdata %h, got tuser %h tdata %h",
                         beat_count, beat_count / 8, expected[beat_count][36:32],
                         expected[beat_count][31:0], sampled_chan_tuser, sampled_chan_tdata));
        if (sampled_chan_tuser[4]) window_frame_start();
        beat_count = beat_count + 1;
      end
      default: ;
    endcase
  endtask

  task automatic window_frame_start();
    real figure;
    if (window_marked && !window_started && core_cycle >= window_open_cycle) begin
      window_started = 1'b1;
      window_first_cycle = core_cycle;
      window_first_beat = beat_count;
    end else if (window_started && !figure_done && window_end_marked &&
                 core_cycle > window_end_cycle) begin
      figure = 2.0 * real'(beat_count - window_first_beat) /
               real'(core_cycle - window_first_cycle);
      figure_done = 1'b1;
      $display("FIGURE samples_per_cycle %0.3f", figure);
      $display("window of %0d beats over %0d core cycles", beat_count - window_first_beat,
               core_cycle - window_first_cycle);
    end
  endtask

  // case player

  function automatic bit op_blocking(input int index);
    return !ops[index][63];
  endfunction

  function automatic int op_at(input int index);
    return int'(ops[index][95:64]);
  endfunction

  task automatic player_step();
    logic [6:0] kind;
    bit pause;
    if (case_stop || case_abort) begin
      drive_idle();
      return;
    end

    if (ops_started == ops_finished && !ops_hold && ops_started < ops_count &&
        op_at(ops_started) <= stim_index) begin
      kind = ops[ops_started][62:56];
      if (kind == 7'h0a) begin
        window_marked = 1'b1;
        window_open_cycle = core_cycle + 64'(WINDOW_LATENCY);
        ops_started = ops_started + 1;
        ops_finished = ops_finished + 1;
      end else if (kind == 7'h0b) begin
        window_end_marked = 1'b1;
        window_end_cycle = core_cycle;
        ops_started = ops_started + 1;
        ops_finished = ops_finished + 1;
      end else begin
        ops_started = ops_started + 1;
      end
    end

    // a blocking operation pauses the stream from its cycle until it has finished
    pause = 1'b0;
    if (ops_finished < ops_started && op_blocking(ops_finished)) pause = 1'b1;
    if (next_blocking[ops_started] < ops_count && op_at(next_blocking[ops_started]) <= stim_index)
      pause = 1'b1;

    if (pause || stim_index >= stim_count) begin
      drive_idle();
    end else begin
      ddc_tvalid <= #(DRIVE_DELAY_NS) stim[stim_index][16];
      ddc_tdata <= #(DRIVE_DELAY_NS) stim[stim_index][15:0];
      stim_index = stim_index + 1;
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < OPS_DEPTH; i++) ops[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '1;
    for (int i = 0; i < STATE_DEPTH; i++) states[i] = '1;
    require_file({folder, "stim.hex"});
    require_file({folder, "ops.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "states.hex"});
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "states.hex"}, states);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++)
      if (stim[i] === 20'h3ffff) stim_count = i;
    if (stim_count < 0) fail({folder, "stim.hex has no sentinel within the bench's depth"});

    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_count < 0; i++)
      if (expected[i] === 40'h80_0000_0000) expect_count = i;
    if (expect_count < 0) fail({folder, "expect.hex has no sentinel within the bench's depth"});

    state_count = -1;
    for (int i = 0; i < STATE_DEPTH && state_count < 0; i++)
      if (states[i] === {144{1'b1}}) state_count = i;
    if (state_count < 0) fail({folder, "states.hex has no sentinel within the bench's depth"});

    ops_count = -1;
    for (int i = 0; i < OPS_DEPTH && ops_count < 0; i++)
      if (ops[i][62:56] === 7'h7f) ops_count = i + 1;
    if (ops_count < 0) fail({folder, "ops.hex has no end-of-case operation (7f)"});

    // every case reads ID first, with the TAPS it was written for
    if (expected_taps != 0 && (ops[0][62:56] !== 7'h03 || ops[0][44:32] !== REG_ID ||
                               int'(ops[0][3:0]) != expected_taps))
      fail($sformatf("%sops.hex does not start with a read of ID giving TAPS = %0d", folder,
                     expected_taps));

    next_blocking[ops_count] = ops_count;
    for (int i = ops_count - 1; i >= 0; i--)
      next_blocking[i] = op_blocking(i) ? i : next_blocking[i + 1];

    $display("case %s: %0d stream cycles, %0d operations, %0d beats, %0d states", name,
             stim_count, ops_count, expect_count, state_count);
  endtask

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    $fclose(handle);
  endtask

  task automatic start_case();
    stim_index = 0;
    ops_started = 0;
    ops_finished = 0;
    ops_hold = 1'b0;
    case_stop = 1'b0;
    case_done = 1'b0;
    case_abort = 1'b0;
    beat_count = 0;
    window_marked = 1'b0;
    window_end_marked = 1'b0;
    window_started = 1'b0;
    figure_done = 1'b0;
    out_mode = OUT_CHECK;
    stream_mode = STREAM_CASE;
  endtask

  task automatic run_operations();
    while (!case_done && !case_abort) begin
      @(posedge axi_clk);
      if (ops_finished < ops_started && !case_abort) begin
        run_operation(ops_finished);
        ops_finished = ops_finished + 1;
      end
    end
  endtask

  task automatic play_case();
    start_case();
    run_operations();
    stream_mode = STREAM_IDLE;
  endtask

  task automatic run_operation(input int index);
    logic [6:0] kind;
    logic [12:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    bit responded;
    string where;
    longint unsigned start;

    kind = ops[index][62:56];
    address = ops[index][44:32];
    data = ops[index][31:0];
    where = $sformatf("operation %0d (kind %h, address %h, data %h, stream index %0d)", index,
                      ops[index][63:56], address, data, stim_index);
    case (kind)
      7'h01: begin
        axi_write(address, data, 4'hf, resp, responded);
        expect_response(where, resp, RESP_OKAY);
        shadow_write(address, data, 4'hf);
      end
      7'h02: begin
        axi_write(address, data, 4'hf, resp, responded);
        expect_response(where, resp, RESP_SLVERR);
      end
      7'h03: begin
        axi_read(address, value, resp, responded);
        expect_response(where, resp, RESP_OKAY);
        if (value !== data) fail($sformatf("%s: read %h", where, value));
      end
      7'h04: begin
        axi_read(address, value, resp, responded);
        expect_response(where, resp, RESP_SLVERR);
      end
      7'h05: begin
        start = core_cycle;
        forever begin
          axi_read(REG_STATUS, value, resp, responded);
          expect_response(where, resp, RESP_OKAY);
          if (value[1:0] === data[1:0]) break;
          if (core_cycle - start > 64'(WAIT_LIMIT))
            fail($sformatf("%s: STATUS %h after %0d core cycles", where, value, WAIT_LIMIT));
        end
      end
      7'h06: snapshot(where, data);
      7'h07: begin
        axi_read(address, value, resp, responded);
        expect_response(where, resp, RESP_OKAY);
      end
      7'h7f: finish_case(where);
      default: fail({where, ": unknown kind"});
    endcase
  endtask

  task automatic expect_response(input string where, input logic [1:0] resp,
                                 input logic [1:0] wanted);
    if (resp !== wanted) fail($sformatf("%s: response %b, expected %b", where, resp, wanted));
  endtask

  task automatic finish_case(input string where);
    longint unsigned start;
    case_stop = 1'b1;
    start = core_cycle;
    while (beat_count < expect_count) begin
      @(posedge core_clk);
      if (core_cycle - start > 64'(WAIT_LIMIT))
        fail($sformatf("%s: %0d of %0d beats arrived", where, beat_count, expect_count));
    end
    repeat (EXTRA_BEAT_WAIT) @(posedge core_clk);
    if (window_marked && !figure_done)
      fail("the gap-free window was marked but no whole frame closed it");
    case_done = 1'b1;
  endtask

  task automatic snapshot(input string where, input logic [31:0] data);
    logic [47:0] count;
    logic [1:0] state;
    logic [47:0] delay;
    logic [47:0] phase;
    int found;

    take_snapshot(count, state, delay, phase);
    if (state === STATE_RUNNING) begin
      found = find_state(count);
      if (found < 0) fail($sformatf("%s: snapshot count %h is not in states.hex", where, count));
      if (delay !== states[found][95:48] || phase !== states[found][47:0])
        fail($sformatf("%s: at count %h delay %h phase %h, expected delay %h phase %h", where,
                       count, delay, phase, states[found][95:48], states[found][47:0]));
    end else if (data !== 32'hffffffff && count[31:0] !== data) begin
      fail($sformatf("%s: snapshot count %h in state %0d, expected %h", where, count, state,
                     data));
    end
  endtask

  // a snapshot, with the reserved bits of the high words checked
  task automatic take_snapshot(output logic [47:0] count, output logic [1:0] state,
                               output logic [47:0] delay, output logic [47:0] phase);
    logic [31:0] words [6];
    write_okay(REG_SNAP_CTRL, 32'h1);
    for (int i = 0; i < 6; i++) begin
      read_okay(REG_SNAP_COUNT_LO + 13'(4 * i), words[i]);
      shadow[5'(REG_SNAP_COUNT_LO >> 2) + 5'(i)] = words[i];
    end
    if (words[1][31:18] !== 14'h0 || words[3][31:16] !== 16'h0 || words[5][31:16] !== 16'h0)
      fail($sformatf("unnamed SNAP bits set (%h %h %h)", words[1], words[3], words[5]));
    count = {words[1][15:0], words[0]};
    state = words[1][17:16];
    delay = {words[3][15:0], words[2]};
    phase = {words[5][15:0], words[4]};
  endtask

  function automatic int find_state(input logic [47:0] count);
    int low;
    int high;
    int middle;
    low = 0;
    high = state_count - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (states[middle][143:96] == count) return middle;
      if (states[middle][143:96] < count) low = middle + 1;
      else high = middle - 1;
    end
    return -1;
  endfunction

  // register shadow

  function automatic logic [31:0] rw_mask(input logic [12:0] address);
    logic [12:0] word;
    word = {address[12:2], 2'b00};
    if (word == REG_CONTROL) return 32'h0000_0001;
    if (word == REG_SEG_COUNT_LO) return 32'hffff_fff0;
    if (word >= REG_SEG_DELAY_LO && word <= REG_SEG_COUNT_HI)
      return word[2] ? 32'h0000_ffff : 32'hffff_ffff;
    if (word >= REG_PFB_COEF && 32'(word - REG_PFB_COEF) < 32'(4 * coef_count)) return 32'h0000_00ff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] shadow_read(input logic [12:0] address);
    if (address >= REG_PFB_COEF && address < REG_TABLE0)
      return {24'h0, shadow_coef[7'((address - REG_PFB_COEF) >> 2)]};
    return shadow[address[6:2]];
  endfunction

  task automatic shadow_write(input logic [12:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] value;
    mask = rw_mask(address);
    if (mask == 32'h0) return;
    value = (shadow_read(address) & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    value = value & mask;
    if (address >= REG_PFB_COEF) shadow_coef[7'((address - REG_PFB_COEF) >> 2)] = value[7:0];
    else shadow[address[6:2]] = value;
  endtask

  task automatic shadow_reset();
    for (int i = 0; i < 32; i++) shadow[i] = 32'h0;
    for (int i = 0; i < 96; i++) shadow_coef[i] = 8'h0;
  endtask

  // AXI4-Lite master

  // drop every valid and ready at once, as a master in reset does
  always @(negedge axi_rst_n) begin
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
  end

  task automatic axi_master_release();
    s_axil_awvalid <= #(DRIVE_DELAY_NS) 1'b0;
    s_axil_wvalid <= #(DRIVE_DELAY_NS) 1'b0;
    s_axil_arvalid <= #(DRIVE_DELAY_NS) 1'b0;
    s_axil_bready <= #(DRIVE_DELAY_NS) 1'b0;
    s_axil_rready <= #(DRIVE_DELAY_NS) 1'b0;
  endtask

  task automatic axi_align();
    if ($realtime != axi_rise_time) @(posedge axi_clk);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp,
                           output bit responded, input int address_delay = 0,
                           input int data_delay = 0, input int response_delay = 0);
    int cycle;
    int held;
    bit address_done;
    bit data_done;
    bit visible;

    responded = 1'b0;
    resp = 2'bxx;
    axi_align();
    if (!axi_rst_n) return;
    write_start_cycle = axi_cycle;
    write_starts = write_starts + 1;

    address_done = 1'b0;
    data_done = 1'b0;
    cycle = 0;
    while (!(address_done && data_done)) begin
      if (!address_done && cycle >= address_delay) begin
        s_axil_awvalid <= #(DRIVE_DELAY_NS) 1'b1;
        s_axil_awaddr <= #(DRIVE_DELAY_NS) address;
      end
      if (!data_done && cycle >= data_delay) begin
        s_axil_wvalid <= #(DRIVE_DELAY_NS) 1'b1;
        s_axil_wdata <= #(DRIVE_DELAY_NS) data;
        s_axil_wstrb <= #(DRIVE_DELAY_NS) strobe;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_master_release();
        return;
      end
      if (sampled_awvalid && sampled_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= #(DRIVE_DELAY_NS) 1'b0;
      end
      if (sampled_wvalid && sampled_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= #(DRIVE_DELAY_NS) 1'b0;
      end
      cycle = cycle + 1;
      if (cycle > AXI_LIMIT) begin
        if (bench_judging)
          fail($sformatf("write to %h not accepted in %0d axi cycles", address, AXI_LIMIT));
        s_axil_awvalid <= #(DRIVE_DELAY_NS) 1'b0;
        s_axil_wvalid <= #(DRIVE_DELAY_NS) 1'b0;
        return;
      end
    end
    write_handshake_cycle = axi_cycle;
    write_handshakes = write_handshakes + 1;

    s_axil_bready <= #(DRIVE_DELAY_NS) (response_delay == 0);
    held = 0;
    visible = 1'b0;
    cycle = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_master_release();
        return;
      end
      if (sampled_bvalid === 1'b1 && !visible) begin
        visible = 1'b1;
        write_visible_cycle = axi_cycle;
      end
      if (sampled_bvalid === 1'b1 && sampled_bready) begin
        resp = sampled_bresp;
        responded = 1'b1;
        break;
      end
      if (sampled_bvalid === 1'b1) begin
        held = held + 1;
        if (held >= response_delay) s_axil_bready <= #(DRIVE_DELAY_NS) 1'b1;
      end
      cycle = cycle + 1;
      if (cycle > AXI_LIMIT) begin
        if (bench_judging)
          fail($sformatf("no write response from %h in %0d axi cycles", address, AXI_LIMIT));
        s_axil_bready <= #(DRIVE_DELAY_NS) 1'b0;
        return;
      end
    end
    s_axil_bready <= #(DRIVE_DELAY_NS) 1'b0;
    write_response_cycle = axi_cycle;
    if (bench_judging && resp !== RESP_OKAY && resp !== RESP_SLVERR)
      fail($sformatf("write response %b from %h", resp, address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data,
                          output logic [1:0] resp, output bit responded,
                          input int response_delay = 0);
    int cycle;
    int held;
    bit visible;

    responded = 1'b0;
    resp = 2'bxx;
    data = 'x;
    axi_align();
    if (!axi_rst_n) return;
    read_start_cycle = axi_cycle;
    read_starts = read_starts + 1;

    cycle = 0;
    s_axil_arvalid <= #(DRIVE_DELAY_NS) 1'b1;
    s_axil_araddr <= #(DRIVE_DELAY_NS) address;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_master_release();
        return;
      end
      if (sampled_arvalid && sampled_arready) break;
      cycle = cycle + 1;
      if (cycle > AXI_LIMIT) begin
        if (bench_judging)
          fail($sformatf("read of %h not accepted in %0d axi cycles", address, AXI_LIMIT));
        s_axil_arvalid <= #(DRIVE_DELAY_NS) 1'b0;
        return;
      end
    end
    s_axil_arvalid <= #(DRIVE_DELAY_NS) 1'b0;
    read_handshake_cycle = axi_cycle;

    s_axil_rready <= #(DRIVE_DELAY_NS) (response_delay == 0);
    held = 0;
    visible = 1'b0;
    cycle = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_master_release();
        return;
      end
      if (sampled_rvalid === 1'b1 && !visible) begin
        visible = 1'b1;
        read_visible_cycle = axi_cycle;
      end
      if (sampled_rvalid === 1'b1 && sampled_rready) begin
        resp = sampled_rresp;
        data = sampled_rdata;
        responded = 1'b1;
        break;
      end
      if (sampled_rvalid === 1'b1) begin
        held = held + 1;
        if (held >= response_delay) s_axil_rready <= #(DRIVE_DELAY_NS) 1'b1;
      end
      cycle = cycle + 1;
      if (cycle > AXI_LIMIT) begin
        if (bench_judging)
          fail($sformatf("no read response from %h in %0d axi cycles", address, AXI_LIMIT));
        s_axil_rready <= #(DRIVE_DELAY_NS) 1'b0;
        return;
      end
    end
    s_axil_rready <= #(DRIVE_DELAY_NS) 1'b0;
    read_response_cycle = axi_cycle;
    if (bench_judging) begin
      if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
        fail($sformatf("read response %b from %h", resp, address));
      if (resp === RESP_SLVERR && data !== 32'h0)
        fail($sformatf("read of %h with SLVERR returned %h", address, data));
    end
  endtask

  // AXI protocol monitor

  always @(posedge axi_clk) begin
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    if (trace_axi)
      $display("%0t axi %0d rst %b aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h", $realtime, axi_cycle,
               sampled_axi_rst_n, sampled_awvalid, sampled_awready, sampled_wvalid, sampled_wready,
               sampled_bvalid, sampled_bready, sampled_bresp, sampled_arvalid, sampled_arready,
               sampled_rvalid, sampled_rready, sampled_rresp, sampled_rdata);

    if (axi_judge) begin
      if (!sampled_axi_rst_n) begin
        if (sampled_bvalid !== 1'b0 || sampled_rvalid !== 1'b0)
          fail("a response while axi_rst_n is asserted");
        writes_open = 0;
        reads_open = 0;
        write_response_waiting = 1'b0;
        read_response_waiting = 1'b0;
      end else begin
        if (sampled_bvalid !== 1'b0 && sampled_bvalid !== 1'b1) fail("BVALID is unknown");
        if (sampled_rvalid !== 1'b0 && sampled_rvalid !== 1'b1) fail("RVALID is unknown");
        if ({sampled_awready, sampled_wready, sampled_arready} !== 3'b000 &&
            axi_core_low_edges >= 3)
          fail("ready while the AXI side has seen a core reset");

        address_handshake = sampled_awvalid && (sampled_awready === 1'b1);
        data_handshake = sampled_wvalid && (sampled_wready === 1'b1);
        read_handshake = sampled_arvalid && (sampled_arready === 1'b1);
        if (address_handshake != data_handshake)
          fail("AWREADY and WREADY did not accept the write in one cycle");
        if ((address_handshake || read_handshake) && (writes_open + reads_open) != 0)
          fail("a transfer accepted before the previous response handshake");
        if (address_handshake && read_handshake) fail("a write and a read accepted in one cycle");
        if (sampled_bvalid && writes_open == 0) fail("a write response without a write");
        if (sampled_rvalid && reads_open == 0) fail("a read response without a read");
        if (write_response_waiting && (!sampled_bvalid || sampled_bresp !== last_bresp))
          fail("the write response changed before BREADY");
        if (read_response_waiting &&
            (!sampled_rvalid || sampled_rresp !== last_rresp || sampled_rdata !== last_rdata))
          fail("the read response changed before RREADY");

        write_response_waiting = sampled_bvalid && !sampled_bready;
        read_response_waiting = sampled_rvalid && !sampled_rready;
        last_bresp = sampled_bresp;
        last_rresp = sampled_rresp;
        last_rdata = sampled_rdata;
        if (sampled_bvalid && sampled_bready) writes_open = writes_open - 1;
        if (sampled_rvalid && sampled_rready) reads_open = reads_open - 1;
        if (address_handshake) writes_open = writes_open + 1;
        if (read_handshake) reads_open = reads_open + 1;
      end
    end

    if (!sampled_axi_core_rst_n) axi_core_low_edges = axi_core_low_edges + 1;
    else axi_core_low_edges = 0;
    if (axi_core_low_edges == 2) core_seen_cycle = axi_cycle;
  end

  // resets

  // the resets fall only after both clocks have run, so that the reset
  // synchronizers hold ones and every register sees a falling reset edge.
  // A register behind a stopped clock gate whose reset input started low
  // would otherwise keep its random start value in simulation.
  task automatic reset_at_start();
    repeat (4) @(posedge axi_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(posedge axi_clk);
    axi_judge = 1'b1;
    #(core_reset_ns);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    shadow_reset();
    out_mode = OUT_SILENT;
    settle_core();
  endtask

  // the stream starts this many core cycles after the core reset is released,
  // once the reset synchronizer has let go
  task automatic settle_core();
    repeat (START_SETTLE) @(posedge core_clk);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input real length_ns);
    axi_rst_n = 1'b0;
    #(length_ns);
    axi_rst_n = 1'b1;
  endtask

  // register helpers

  task automatic write_okay(input logic [12:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hf);
    logic [1:0] resp;
    bit responded;
    axi_write(address, data, strobe, resp, responded);
    if (resp !== RESP_OKAY)
      fail($sformatf("write %h strobe %b to %h: response %b, expected OKAY", data, strobe,
                     address, resp));
    shadow_write(address, data, strobe);
  endtask

  task automatic write_error(input logic [12:0] address, input logic [31:0] data);
    logic [1:0] resp;
    bit responded;
    axi_write(address, data, 4'hf, resp, responded);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write %h to %h: response %b, expected SLVERR", data, address, resp));
  endtask

  task automatic read_okay(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit responded;
    axi_read(address, data, resp, responded);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h: response %b, expected OKAY", address, resp));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_okay(address, data);
    if (data !== wanted) fail($sformatf("read of %h: %h, expected %h", address, data, wanted));
  endtask

  task automatic read_error(input logic [12:0] address);
    logic [31:0] data;
    logic [1:0] resp;
    bit responded;
    axi_read(address, data, resp, responded);
    if (resp !== RESP_SLVERR)
      fail($sformatf("read of %h: response %b, expected SLVERR", address, resp));
  endtask

  task automatic wait_state(input logic [1:0] state);
    logic [31:0] status;
    longint unsigned start;
    start = core_cycle;
    forever begin
      read_okay(REG_STATUS, status);
      if (status[1:0] === state) break;
      if (core_cycle - start > 64'(WAIT_LIMIT))
        fail($sformatf("STATUS %h, waiting for state %0d", status, state));
    end
  endtask

  task automatic read_id();
    read_okay(REG_ID, id_value);
    if (id_value[31:16] !== 16'h4348 || id_value[15:8] !== 8'h01 || id_value[7:4] !== 4'h0)
      fail($sformatf("ID %h", id_value));
    taps = int'(id_value[3:0]);
    if (taps < 3 || taps > 6) fail($sformatf("ID gives TAPS = %0d, outside 3 to 6", taps));
    if (expected_taps != 0 && taps != expected_taps)
      fail($sformatf("ID gives TAPS = %0d, expected %0d", taps, expected_taps));
    coef_count = 16 * taps;
  endtask

  function automatic bit dynamic_register(input logic [12:0] address);
    return address == REG_STATUS || address == REG_FLAGS || address == REG_SWAP_COUNT;
  endfunction

  // every control register against the shadow, and status, flags and swap
  // count against their idle values when asked for
  task automatic check_registers(input bit with_dynamic, input bit all_coefs);
    logic [12:0] address;
    logic [31:0] data;
    for (int word = 0; word < 30; word++) begin
      address = 13'(4 * word);
      if (address == 13'h001C || address == 13'h0058 || address == 13'h005C) continue;
      if (!with_dynamic && dynamic_register(address)) continue;
      read_okay(address, data);
      if (address == REG_ID) begin
        if (data !== id_value) fail($sformatf("ID %h, expected %h", data, id_value));
      end else if (data !== shadow[word]) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, shadow[word]));
      end
    end
    for (int i = 0; i < coef_count; i++) begin
      if (!all_coefs && i != 0 && i != coef_count - 1) continue;
      read_expect(REG_PFB_COEF + 13'(4 * i), {24'h0, shadow_coef[i]});
    end
  endtask

  // tests

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    shadow_reset();
    wait (clocks_set);
    case (test_name)
      "workload", "segments", "hold": begin
        load_case(test_name);
        reset_at_start();
        play_case();
      end
      "regs": run_regs();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_sweep": run_reset_sweep();
      "reset_both": run_reset_both();
      "ratio": run_ratio();
      default: fail("unknown test");
    endcase
    repeat (4) @(posedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    real limit_us;
    string name;
    limit_us = 200.0;
    if ($value$plusargs("test=%s", name)) begin
      if (name == "workload") limit_us = 1200.0;
      if (name == "segments" || name == "reset_sweep") limit_us = 800.0;
      if (name == "hold" || name == "regs") limit_us = 400.0;
      if (name == "ratio") limit_us = 1800.0;
    end

    // a slower axi_clk stretches every register access
    wait (clocks_set);
    if (axi_period_ns > AXI_TIMED_NS) limit_us = limit_us * axi_period_ns / AXI_TIMED_NS;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no result after %0.0f us", limit_us));
  end

  // register map run

  function automatic logic [31:0] pattern(input int seed);
    logic [31:0] value;
    value = 32'(seed) * 32'h9e37_79b9;
    return value ^ (value >> 13) ^ 32'h5a0f_c3a1;
  endfunction

  task automatic strobe_test(input logic [12:0] address);
    write_okay(address, pattern(int'(address)));
    read_expect(address, shadow_read(address));
    write_okay(address, pattern(int'(address) + 1), 4'b0101);
    read_expect(address, shadow_read(address));
    write_okay(address, pattern(int'(address) + 2), 4'b1010);
    read_expect(address, shadow_read(address));
    write_okay(address, ~shadow_read(address), 4'b0000);
    read_expect(address, shadow_read(address));
    write_okay(address, 32'hffff_ffff);
    read_expect(address, rw_mask(address));
  endtask

  task automatic table_test(input logic [12:0] address);
    logic [31:0] first;
    logic [31:0] second;
    first = pattern(int'(address));
    second = pattern(int'(address) + 7);
    write_okay(address, first);
    read_expect(address, first);
    write_okay(address, second, 4'b0110);
    first = (first & ~strobe_mask(4'b0110)) | (second & strobe_mask(4'b0110));
    read_expect(address, first);
    write_okay(address, ~first, 4'b0000);
    read_expect(address, first);
  endtask

  function automatic logic [31:0] table_value(input logic [12:0] address);
    logic [31:0] first;
    logic [31:0] second;
    first = pattern(int'(address));
    second = pattern(int'(address) + 7);
    return (first & ~strobe_mask(4'b0110)) | (second & strobe_mask(4'b0110));
  endfunction

  task automatic stream_pairs(input longint unsigned limit);
    random_pair_limit = limit;
    stream_mode = STREAM_RANDOM;
    while (pairs_presented < limit) @(posedge core_clk);
    repeat (12) @(posedge core_clk);
  endtask

  localparam logic [12:0] TABLE_WORDS [6] = '{13'h0800, 13'h0804, 13'h0BFC, 13'h0FFC,
                                              13'h1000, 13'h17FC};
  localparam logic [12:0] UNMAPPED [14] = '{13'h001C, 13'h0058, 13'h005C, 13'h0078,
                                            13'h007C, 13'h0080, 13'h00F0, 13'h0200,
                                            13'h03FC, 13'h06A8, 13'h07FC, 13'h1800,
                                            13'h1C04, 13'h1FFC};
  localparam logic [47:0] REGS_PHASE = 48'h1234_5678_9abc;

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] flags;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    logic [47:0] count;
    logic [1:0] state;
    logic [47:0] delay;
    logic [47:0] phase;
    longint unsigned start;

    reset_at_start();
    out_mode = OUT_IGNORE;

    // identity and reset values
    read_id();
    check_registers(1'b1, 1'b1);
    read_expect(REG_ID | 13'h3, id_value);
    read_expect(REG_CONTROL | 13'h2, 32'h0);

    // byte strobes on every RW register
    for (int word = 8; word <= 21; word++) strobe_test(13'(4 * word));
    write_okay(REG_CONTROL, 32'hffff_fffe);
    read_expect(REG_CONTROL, 32'h0);
    write_okay(REG_CONTROL, 32'hffff_ffff, 4'b1110);
    read_expect(REG_CONTROL, 32'h0);
    read_expect(REG_STATUS, 32'h0);
    write_okay(REG_CONTROL, 32'h1, 4'b0001);
    read_expect(REG_CONTROL, 32'h1);
    read_expect(REG_STATUS, {30'h0, STATE_WAIT_START});
    write_okay(REG_CONTROL, 32'h0, 4'b0000);
    read_expect(REG_CONTROL, 32'h1);
    write_okay(REG_CONTROL, 32'h0);
    read_expect(REG_STATUS, {30'h0, STATE_HELD});

    // filter coefficients in HELD
    for (int i = 0; i < coef_count; i++) write_okay(REG_PFB_COEF + 13'(4 * i), pattern(i + 300));
    for (int i = 0; i < coef_count; i++)
      read_expect(REG_PFB_COEF + 13'(4 * i), {24'h0, shadow_coef[i]});
    write_okay(REG_PFB_COEF + 13'h4, 32'hffff_ffff, 4'b1110);
    read_expect(REG_PFB_COEF + 13'h4, {24'h0, shadow_coef[1]});
    write_okay(REG_PFB_COEF + 13'h4, 32'h0000_0081, 4'b0001);
    read_expect(REG_PFB_COEF + 13'h4, 32'h81);
    write_okay(REG_PFB_COEF + 13'h4, 32'h0000_0018, 4'b0000);
    read_expect(REG_PFB_COEF + 13'h4, 32'h81);

    // read-only, write-only and unmapped addresses
    write_error(REG_ID, 32'hffff_ffff);
    write_error(REG_STATUS, 32'hffff_ffff);
    write_error(REG_SWAP_COUNT, 32'hffff_ffff);
    for (int i = 0; i < 6; i++) write_error(REG_SNAP_COUNT_LO + 13'(4 * i), 32'hffff_ffff);
    write_okay(REG_SNAP_CTRL, 32'h1);
    read_expect(REG_SNAP_CTRL, 32'h0);
    read_expect(REG_SEG_CTRL, 32'h0);
    take_snapshot(count, state, delay, phase);
    if (count !== 48'h0 || state !== STATE_HELD)
      fail($sformatf("snapshot after reset: count %h state %0d", count, state));
    for (int i = 0; i < 14; i++) begin
      write_error(UNMAPPED[i], 32'hffff_ffff);
      read_error(UNMAPPED[i]);
    end
    for (int i = coef_count; i < coef_count + 2; i++) begin
      write_error(REG_PFB_COEF + 13'(4 * i), 32'h7f);
      read_error(REG_PFB_COEF + 13'(4 * i));
    end
    check_registers(1'b1, 1'b1);

    // tables in HELD
    for (int i = 0; i < 6; i++) table_test(TABLE_WORDS[i]);

    // a write and a read in one cycle, the write first
    fork
      axi_write(REG_SEG_DELAY_LO, 32'h0bad_cafe, 4'hf, write_resp, write_done);
      axi_read(REG_SEG_DELAY_LO, value, read_resp, read_done);
    join
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail($sformatf("write and read together: responses %b and %b", write_resp, read_resp));
    if (write_start_cycle != read_start_cycle) fail("the write and the read did not start together");
    if (value !== 32'h0bad_cafe)
      fail($sformatf("read presented with a write returned %h, expected the new value", value));
    if (read_handshake_cycle <= write_response_cycle)
      fail("the read was taken before the write's response handshake");
    shadow_write(REG_SEG_DELAY_LO, 32'h0bad_cafe, 4'hf);

    // address and data apart, responses held back
    axi_write(REG_SEG_PHASE_LO, 32'h1357_9bdf, 4'hf, write_resp, write_done, 0, 3, 0);
    expect_response("write with AW before W", write_resp, RESP_OKAY);
    shadow_write(REG_SEG_PHASE_LO, 32'h1357_9bdf, 4'hf);
    read_expect(REG_SEG_PHASE_LO, 32'h1357_9bdf);
    axi_write(REG_SEG_PHASE_LO, 32'h2468_ace0, 4'hf, write_resp, write_done, 3, 0, 0);
    expect_response("write with W before AW", write_resp, RESP_OKAY);
    shadow_write(REG_SEG_PHASE_LO, 32'h2468_ace0, 4'hf);
    read_expect(REG_SEG_PHASE_LO, 32'h2468_ace0);
    axi_write(REG_SEG_PHASE_LO, 32'h0f1e_2d3c, 4'hf, write_resp, write_done, 0, 0, 6);
    expect_response("write with BREADY held low", write_resp, RESP_OKAY);
    shadow_write(REG_SEG_PHASE_LO, 32'h0f1e_2d3c, 4'hf);
    axi_read(REG_SEG_PHASE_LO, value, read_resp, read_done, 6);
    expect_response("read with RREADY held low", read_resp, RESP_OKAY);
    if (value !== 32'h0f1e_2d3c) fail($sformatf("read with RREADY held low returned %h", value));

    // a segment below the delay range, armed, cancelled and armed again
    for (int word = 8; word <= 21; word++) write_okay(13'(4 * word), 32'h0);
    write_okay(REG_SEG_DELAY_HI, 32'h0000_0040);
    write_okay(REG_SEG_PHASE_LO, REGS_PHASE[31:0]);
    write_okay(REG_SEG_PHASE_HI, {16'h0, REGS_PHASE[47:32]});
    write_okay(REG_SEG_COUNT_LO, 32'h10);
    write_okay(REG_SEG_CTRL, 32'h1);
    read_expect(REG_STATUS, 32'h4);
    write_error(REG_SEG_PHASE_LO, 32'h0);
    write_error(REG_SEG_COUNT_HI, 32'h1);
    read_expect(REG_SEG_PHASE_LO, REGS_PHASE[31:0]);
    read_expect(REG_SEG_COUNT_HI, 32'h0);
    write_okay(REG_SEG_CTRL, 32'h1);
    read_expect(REG_STATUS, 32'h4);
    write_okay(REG_SEG_CTRL, 32'h3);
    read_expect(REG_STATUS, 32'h0);
    write_okay(REG_SEG_COUNT_HI, 32'h0);
    write_okay(REG_SEG_CTRL, 32'h1);
    read_expect(REG_STATUS, 32'h4);
    read_expect(REG_SWAP_COUNT, 32'h0);

    // pairs are counted in HELD
    stream_pairs(20);
    take_snapshot(count, state, delay, phase);
    if (count !== 48'd40 || state !== STATE_HELD)
      fail($sformatf("snapshot after 20 pairs in HELD: count %0d state %0d", count, state));

    // tables and coefficient writes refused in WAIT_START
    write_okay(REG_CONTROL, 32'h1);
    read_expect(REG_STATUS, 32'h5);
    take_snapshot(count, state, delay, phase);
    if (count !== 48'd40 || state !== STATE_WAIT_START)
      fail($sformatf("snapshot in WAIT_START: count %0d state %0d", count, state));
    read_error(REG_TABLE0);
    write_error(REG_TABLE1 + 13'h4, 32'h1);
    write_error(REG_PFB_COEF, 32'h1);
    read_expect(REG_PFB_COEF, {24'h0, shadow_coef[0]});

    // the run starts late at count 48 with the delay clamped
    random_pair_limit = 64'hffff_ffff_ffff;
    stream_mode = STREAM_RANDOM;
    wait_state(STATE_RUNNING);
    read_expect(REG_STATUS, {30'h0, STATE_RUNNING});
    read_expect(REG_SWAP_COUNT, 32'h1);
    take_snapshot(count, state, delay, phase);
    if (state !== STATE_RUNNING || count[0] !== 1'b0 || count < 48)
      fail($sformatf("snapshot in RUNNING: count %0d state %0d", count, state));
    if (delay !== 48'h0040_0000_0000 || phase !== REGS_PHASE)
      fail($sformatf("snapshot with zero rates: delay %h phase %h", delay, phase));
    start = core_cycle;
    forever begin
      read_okay(REG_FLAGS, flags);
      if (flags === 32'h3) break;
      if (core_cycle - start > 64'(WAIT_LIMIT)) fail($sformatf("FLAGS %h, expected both set", flags));
    end
    read_error(REG_TABLE0 + 13'h4);
    write_error(REG_TABLE0 + 13'h4, 32'h1);
    read_error(REG_TABLE1 + 13'h1FC);
    write_error(REG_PFB_COEF + 13'h8, 32'h1);
    read_expect(REG_PFB_COEF + 13'h8, {24'h0, shadow_coef[2]});
    write_okay(REG_SEG_COUNT_LO, 32'h0000_1237);
    read_expect(REG_SEG_COUNT_LO, 32'h0000_1230);

    // hold with the stream still running
    write_okay(REG_CONTROL, 32'h0);
    wait_state(STATE_HELD);
    for (int i = 0; i < 6; i++) read_expect(TABLE_WORDS[i], table_value(TABLE_WORDS[i]));
    for (int i = 0; i < coef_count; i++)
      read_expect(REG_PFB_COEF + 13'(4 * i), {24'h0, shadow_coef[i]});
    write_okay(REG_TABLE0 + 13'h4, 32'hdead_beef);
    read_expect(REG_TABLE0 + 13'h4, 32'hdead_beef);

    // flags clear on writing ones
    read_expect(REG_FLAGS, 32'h3);
    write_okay(REG_FLAGS, 32'h0);
    read_expect(REG_FLAGS, 32'h3);
    write_okay(REG_FLAGS, 32'h3, 4'b0000);
    read_expect(REG_FLAGS, 32'h3);
    write_okay(REG_FLAGS, 32'h1);
    read_expect(REG_FLAGS, 32'h2);
    write_okay(REG_FLAGS, 32'hffff_fffe);
    read_expect(REG_FLAGS, 32'h0);

    // the count covers every pair since the reset
    random_pair_limit = pairs_presented;
    repeat (12) @(posedge core_clk);
    take_snapshot(count, state, delay, phase);
    if (count !== 48'(2 * pairs_presented) || state !== STATE_HELD)
      fail($sformatf("snapshot in HELD: count %0d state %0d, expected count %0d", count, state,
                     2 * pairs_presented));
    stream_mode = STREAM_IDLE;
    shadow[5'(REG_CONTROL >> 2)] = 32'h0;
    check_registers(1'b0, 1'b1);
  endtask

  // core reset in mid-traffic

  task automatic run_core_reset();
    int target;
    int beats_before;
    realtime reset_time;

    load_case("short");
    reset_at_start();
    read_id();
    start_case();
    fork
      run_operations();
    join_none

    target = (expect_count / 16) * 8 + 3;
    forever begin
      @(posedge core_clk);
      if (case_done) fail("the case ended before the point chosen for the core reset");
      if (beat_count >= target && ops_finished == ops_started &&
          (ops_started >= ops_count || op_at(ops_started) > stim_index + 4)) break;
    end
    ops_hold = 1'b1;
    #(RESET_SKEW_NS);
    core_rst_n = 1'b0;
    reset_time = $realtime;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    beats_before = beat_count;
    out_mode = OUT_SILENT;
    #(reset_time + core_reset_ns - 2.0 * core_period_ns - $realtime);
    case_abort = 1'b1;
    #(reset_time + core_reset_ns - $realtime);
    core_rst_n = 1'b1;
    $display("core reset after %0d of %0d beats, stream index %0d", beats_before, expect_count,
             stim_index);

    // an access in the first axi_clk cycle after the reset
    shadow_reset();
    write_okay(REG_SEG_DELAY_LO, 32'h5a5a_0ff0);
    read_expect(REG_SEG_DELAY_LO, 32'h5a5a_0ff0);
    write_okay(REG_SEG_DELAY_LO, 32'h0);
    check_registers(1'b1, 1'b0);

    // the whole case again from count zero
    play_case();
    out_mode = OUT_SILENT;
    check_release_count();
  endtask

  // a pair at each edge around the release of a core reset. The first two
  // edges after core_rst_n rises take none while the reset synchronizer lets go.
  task automatic check_release_count();
    logic [47:0] count;
    logic [1:0] state;
    logic [47:0] delay;
    logic [47:0] phase;
    longint unsigned release_edge;
    for (int offset = 0; offset <= 4; offset++) begin
      @(posedge core_clk);
      #(RESET_SKEW_NS);
      core_rst_n = 1'b0;
      release_edge = core_cycle + 64'(reset_edges);
      probe_cycle = release_edge + 64'(offset);
      stream_mode = STREAM_PROBE;
      repeat (reset_edges) @(posedge core_clk);
      #(RELEASE_NS);
      core_rst_n = 1'b1;
      repeat (START_SETTLE) @(posedge core_clk);
      stream_mode = STREAM_IDLE;
      take_snapshot(count, state, delay, phase);
      if (count !== 48'(offset >= 3 ? 2 : 0) || state !== STATE_HELD)
        fail($sformatf("a pair on edge %0d after the core reset rose: count %0d state %0d", offset,
                       count, state));
    end
    $display("release: pairs from the third edge after the core reset on are counted");
    shadow_reset();
  endtask

  // AXI reset in mid-traffic

  task automatic run_axi_reset();
    int handshakes;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0] resp;
    bit responded;

    load_case("short");
    reset_at_start();
    read_id();
    start_case();
    fork
      run_operations();
    join_none

    forever begin
      @(posedge core_clk);
      if (case_done) fail("the case ended before the point chosen for the AXI reset");
      if (beat_count >= expect_count / 3 && ops_finished == ops_started) break;
    end
    ops_hold = 1'b1;

    read_okay(REG_SEG_PACCEL_LO, old_value);
    if (old_value !== shadow[5'(REG_SEG_PACCEL_LO >> 2)])
      fail($sformatf("SEG_PACCEL_LO %h, expected %h", old_value, shadow[5'(REG_SEG_PACCEL_LO >> 2)]));
    new_value = old_value ^ 32'h3c3c_a5a5;
    handshakes = write_handshakes;
    fork
      axi_write(REG_SEG_PACCEL_LO, new_value, 4'hf, resp, responded);
      begin
        wait (write_handshakes != handshakes);
        #(axi_period_ns + RESET_SKEW_NS);
        pulse_axi_reset(axi_reset_ns);
      end
    join
    $display("AXI reset at beat %0d of %0d, stream index %0d", beat_count, expect_count,
             stim_index);
    if (responded) fail("the write completed before the AXI reset that was meant to cut it");

    // an access in the first axi_clk cycle after the reset
    read_okay(REG_SEG_PACCEL_LO, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("SEG_PACCEL_LO %h after the AXI reset, expected %h or %h", value, old_value,
                     new_value));
    shadow[5'(REG_SEG_PACCEL_LO >> 2)] = value;
    check_registers(1'b0, 1'b1);
    if (value !== old_value) write_okay(REG_SEG_PACCEL_LO, old_value);
    ops_hold = 1'b0;
    wait (case_done);
    stream_mode = STREAM_IDLE;
  endtask

  // resets across one bridge transfer

  task automatic sweep_one(input bit is_write, input bit core_side, input int step);
    logic [12:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0] resp;
    bit responded;
    int starts;
    longint unsigned visible;
    longint unsigned handshake;
    longint unsigned reset_cycle;
    longint unsigned release_cycle;
    string where;

    target = REG_SEG_DELAY_LO;
    where = $sformatf("%s reset %0d half cycles into a %s", core_side ? "core" : "AXI", step,
                      is_write ? "write" : "read");
    old_value = core_side ? pattern(step + (is_write ? 100 : 200)) : shadow[5'(target >> 2)];
    new_value = ~old_value;

    // the transfer ahead runs the other way, so that the direction the bridge
    // holds from it is never the swept transfer's
    if (is_write) begin
      if (core_side) write_okay(target, old_value);
      read_expect(target, old_value);
    end else begin
      write_okay(target, old_value);
    end

    // a negative step presents the transfer that many half cycles after the
    // reset falls
    starts = is_write ? write_starts : read_starts;
    fork
      begin
        if (step < 0) #(real'(-step) * axi_half_ns + RESET_SKEW_NS);
        if (is_write) axi_write(target, new_value, 4'hf, resp, responded);
        else axi_read(target, value, resp, responded);
      end
      begin
        if (step < 0) begin
          #(RESET_SKEW_NS);
        end else begin
          wait ((is_write ? write_starts : read_starts) != starts);
          #(real'(step) * axi_half_ns + RESET_SKEW_NS);
        end
        reset_cycle = axi_cycle;
        if (core_side) pulse_core_reset(core_reset_ns);
        else pulse_axi_reset(axi_reset_ns);
        release_cycle = axi_cycle;
      end
    join

    if (core_side) begin
      if (!responded) fail({where, ": no response"});
      visible = is_write ? write_visible_cycle : read_visible_cycle;
      handshake = is_write ? write_handshake_cycle : read_handshake_cycle;
      shadow_reset();
      if (handshake > release_cycle) begin
        // not taken before the port closed, so taken after the reset like any other
        if (resp !== RESP_OKAY)
          fail($sformatf("%s: taken after the reset, response %b", where, resp));
        if (!is_write && value !== 32'h0)
          fail($sformatf("%s: taken after the reset, read %h, expected the reset value", where,
                         value));
        if (is_write) shadow_write(target, new_value, 4'hf);
        sweep_taken_after++;
      end else begin
        if (visible <= reset_cycle && resp !== RESP_OKAY)
          fail($sformatf("%s: response %b given before the reset", where, resp));
        if (visible > core_seen_cycle + 1 && resp !== RESP_SLVERR)
          fail($sformatf("%s: response %b at axi cycle %0d, after the reset was seen at %0d",
                         where, resp, visible, core_seen_cycle));
        if (!is_write && resp === RESP_OKAY && value !== old_value)
          fail($sformatf("%s: OKAY with %h, expected %h", where, value, old_value));
      end
      check_registers(1'b1, 1'b0);
    end else begin
      if (responded && resp !== RESP_OKAY)
        fail($sformatf("%s: completed before the reset with response %b", where, resp));
      if (responded && !is_write && value !== old_value)
        fail($sformatf("%s: read %h, expected %h", where, value, old_value));
      read_okay(target, value);
      if (is_write && responded && value !== new_value)
        fail($sformatf("%s: %h after a completed write of %h", where, value, new_value));
      if (is_write && value !== old_value && value !== new_value)
        fail($sformatf("%s: %h, expected %h or %h", where, value, old_value, new_value));
      if (!is_write && value !== old_value)
        fail($sformatf("%s: %h after a read, expected %h", where, value, old_value));
      shadow[5'(target >> 2)] = value;
      check_registers(1'b1, 1'b0);
    end
  endtask

  task automatic run_reset_sweep();
    int write_last;
    int read_last;
    int steps;

    reset_at_start();
    read_id();
    for (int word = 8; word <= 21; word++) write_okay(13'(4 * word), pattern(word));
    write_okay(REG_PFB_COEF, 32'h5a);
    write_okay(REG_PFB_COEF + 13'(4 * (coef_count - 1)), 32'ha5);

    // one undisturbed transfer of each kind sets the end of the range. The
    // range starts with the transfer, so that a reset seen on the edge that
    // accepts it is among the steps, and a core reset also falls up to two
    // cycles ahead of it.
    write_okay(REG_SEG_DELAY_LO, 32'h1);
    write_last = 2 * int'(write_response_cycle - write_start_cycle) + 3;
    read_expect(REG_SEG_DELAY_LO, 32'h1);
    read_last = 2 * int'(read_response_cycle - read_start_cycle) + 3;
    $display("sweep: half cycles 0 to %0d of a write and 0 to %0d of a read, from %0d for a core reset",
             write_last, read_last, -CORE_LEAD_STEPS);

    steps = 0;
    for (int core_side = 0; core_side < 2; core_side++) begin
      for (int step = core_side ? -CORE_LEAD_STEPS : 0; step <= write_last; step++) begin
        sweep_one(1'b1, core_side[0], step);
        steps++;
      end
      for (int step = core_side ? -CORE_LEAD_STEPS : 0; step <= read_last; step++) begin
        sweep_one(1'b0, core_side[0], step);
        steps++;
      end
      if (core_side == 0) begin
        for (int word = 8; word <= 21; word++) read_expect(13'(4 * word), shadow[word]);
      end
    end
    $display("sweep: %0d resets, %0d transfers taken only after the core reset", steps,
             sweep_taken_after);
  endtask

  // both resets together from a random start state

  task automatic random_axi_traffic();
    logic [12:0] address;
    logic [31:0] data;
    logic [1:0] resp;
    bit responded;
    while (random_axi_on) begin
      case ($urandom_range(4))
        0: address = 13'(4 * $urandom_range(29));
        1: address = REG_PFB_COEF + 13'(4 * $urandom_range(95));
        2: address = REG_TABLE0 + 13'(4 * $urandom_range(511));
        3: address = REG_TABLE1 + 13'(4 * $urandom_range(511));
        default: address = 13'h1800 + 13'(4 * $urandom_range(511));
      endcase
      if ($urandom_range(1) == 1)
        axi_write(address, $urandom(), 4'($urandom()), resp, responded, $urandom_range(2),
                  $urandom_range(2), $urandom_range(2));
      else
        axi_read(address, data, resp, responded, $urandom_range(2));
    end
    random_axi_running = 1'b0;
  endtask

  task automatic run_reset_both();
    real start_ns;
    realtime reset_time;

    load_case("short");
    bench_judging = 1'b0;
    random_valid_percent = 50;
    random_pair_limit = 64'hffff_ffff_ffff;
    stream_mode = STREAM_RANDOM;
    random_axi_on = 1'b1;
    random_axi_running = 1'b1;
    fork
      random_axi_traffic();
    join_none

    // the random traffic lasts about 17 to 80 axi_clk cycles
    start_ns = real'($urandom_range(1400, 300)) + real'($urandom_range(999)) / 1000.0;
    #(start_ns * axi_period_ns / AXI_TIMED_NS);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    reset_time = $realtime;
    random_axi_on = 1'b0;
    repeat (2) @(posedge axi_clk);
    axi_judge = 1'b1;
    #(reset_time + core_reset_ns - 2.0 * core_period_ns - $realtime);
    stream_mode = STREAM_IDLE;
    #(reset_time + core_reset_ns - $realtime);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("both resets at %0.3f ns", reset_time);
    if (random_axi_running) fail("the random master did not stop at the reset");
    bench_judging = 1'b1;
    out_mode = OUT_SILENT;
    shadow_reset();
    settle_core();
    read_id();
    check_registers(1'b1, 1'b1);
    play_case();
  endtask

  // Every register and reset test in one run, for the runs at other clock
  // ratios. Both resets go first, while the start state is still unknown.
  task automatic run_ratio();
    $display("ratio: axi_clk %0.3f ns, core_clk %0.3f ns", axi_period_ns, core_period_ns);
    run_reset_both();
    next_part("regs");
    run_regs();
    next_part("core_reset");
    run_core_reset();
    next_part("axi_reset");
    run_axi_reset();
    next_part("reset_sweep");
    run_reset_sweep();
  endtask

  // stream and output checks back to their start values
  task automatic next_part(input string name);
    $display("ratio: %s", name);
    stream_mode = STREAM_IDLE;
    out_mode = OUT_IGNORE;
    random_valid_percent = 100;
    random_pair_limit = 0;
    pairs_presented = 0;
  endtask

endmodule
