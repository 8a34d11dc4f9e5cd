`timescale 1ns / 1ps

module reset_tb;

  // register map
  localparam logic [12:0] REG_ID = 13'h0000;
  localparam logic [12:0] REG_CONTROL = 13'h0004;
  localparam logic [12:0] REG_STATUS = 13'h0008;
  localparam logic [12:0] REG_SWAP_COUNT = 13'h0010;
  localparam logic [12:0] REG_SEG_CTRL = 13'h0014;
  localparam logic [12:0] REG_SNAP_CTRL = 13'h0018;
  localparam logic [12:0] REG_SEG_DELAY = 13'h0020;
  localparam logic [12:0] REG_SEG_COUNT = 13'h0050;
  localparam logic [12:0] REG_SNAP_COUNT = 13'h0060;
  localparam logic [12:0] REG_SNAP_DELAY = 13'h0068;
  localparam logic [12:0] REG_SNAP_PHASE = 13'h0070;
  localparam logic [12:0] REG_PFB_COEF = 13'h0400;
  localparam logic [12:0] REG_TABLE0 = 13'h0800;
  localparam logic [12:0] REG_TABLE1 = 13'h1000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] HELD = 2'd0;
  localparam logic [1:0] WAIT_START = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // clocks in ps, so that the phase of every instant is exact
  localparam longint CORE_PERIOD_PS = 7143;
  localparam longint CORE_HIGH_PS = 3571;
  localparam longint CORE_FIRST_RISE_PS = 3572;
  localparam longint AXI_PERIOD_PS = 17391;
  localparam longint AXI_HIGH_PS = 8695;
  localparam longint AXI_FIRST_RISE_PS = 2300;
  localparam real DRIVE_NS = 1.0;

  // core reset of 6 axi_clk periods, above the minimum of 5
  localparam int RESET_AXI_CYCLES = 6;
  localparam int AXI_LIMIT = 200;
  localparam int POLL_LIMIT = 60;
  localparam int BEATS = 96;
  localparam int TABLE_BINS = 8;

  // clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  initial begin
    #(real'(CORE_FIRST_RISE_PS) / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(real'(CORE_HIGH_PS) / 1000.0);
      core_clk = 1'b0;
      #(real'(CORE_PERIOD_PS - CORE_HIGH_PS) / 1000.0);
    end
  end

  initial begin
    #(real'(AXI_FIRST_RISE_PS) / 1000.0);
    forever begin
      axi_clk = 1'b1;
      #(real'(AXI_HIGH_PS) / 1000.0);
      axi_clk = 1'b0;
      #(real'(AXI_PERIOD_PS - AXI_HIGH_PS) / 1000.0);
    end
  end

  // the cast rounds to the nearest ps, so no half is added
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint core_phase_ps(input longint time_ps);
    return (time_ps - CORE_FIRST_RISE_PS) % CORE_PERIOD_PS;
  endfunction

  function automatic string nanoseconds(input longint time_ps);
    return $sformatf("%0d.%03d", time_ps / 1000, time_ps % 1000);
  endfunction

  // dut
  logic ddc_tvalid = 1'b0;
  logic [15:0] ddc_tdata = '0;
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
  logic [7:0] scan_out;
  logic chan_tvalid;
  logic [31:0] chan_tdata;
  logic [4:0] chan_tuser;
  logic [127:0] fb_out_data;
  logic [15:0] fb_out_side;

  agrigento_chan u_dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ddc_tvalid     (ddc_tvalid),
    .ddc_tdata      (ddc_tdata),
    .chan_tvalid    (chan_tvalid),
    .chan_tdata     (chan_tdata),
    .chan_tuser     (chan_tuser),
    .fb_in_data     (128'd0),
    .fb_in_side     (16'd0),
    .fb_out_data    (fb_out_data),
    .fb_out_side    (fb_out_side),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // reporting
  string case_name = "none";
  int misses = 0;
  string first_miss = "";

  function automatic void miss(input string message);
    $display("reset_tb: MISS %s: %s (%s ns)", case_name, message, nanoseconds(now_ps()));
    if (misses == 0) first_miss = message;
    misses = misses + 1;
  endfunction

  // axi4-lite master, driven DRIVE_NS after a rising axi_clk edge and
  // sampled at the falling edge, with present_now starting the next
  // transfer in the current axi_clk cycle
  bit present_now = 1'b0;

  task automatic drive_start();
    if (present_now) begin
      present_now = 1'b0;
      #(DRIVE_NS / 2.0);
    end else begin
      @(posedge axi_clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;

    resp = 2'bxx;
    drive_start();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    for (int cycle = 0; !(address_done && data_done) && cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wready === 1'b1) data_done = 1'b1;
      @(posedge axi_clk);
      #(DRIVE_NS);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    if (!(address_done && data_done)) begin
      miss($sformatf("write to %h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      return;
    end

    for (int cycle = 0; cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        break;
      end
    end
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axil_bready = 1'b0;
    if (resp === 2'bxx) miss($sformatf("no write response from %h", address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit taken;

    resp = 2'bxx;
    data = 'x;
    drive_start();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    taken = 1'b0;
    for (int cycle = 0; !taken && cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      taken = s_axil_arready === 1'b1;
      @(posedge axi_clk);
      #(DRIVE_NS);
      if (taken) s_axil_arvalid = 1'b0;
    end
    if (!taken) begin
      miss($sformatf("read of %h not accepted", address));
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    for (int cycle = 0; cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
    end
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axil_rready = 1'b0;
    if (resp === 2'bxx) miss($sformatf("no read response from %h", address));
  endtask

  task automatic write_ok(input logic [12:0] address, input logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== RESP_OKAY) miss($sformatf("%s: write response %b", what, resp));
  endtask

  task automatic read_ok(input logic [12:0] address, output logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) miss($sformatf("%s: read response %b", what, resp));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) miss($sformatf("%s: read response %b", what, resp));
    else if (data !== expected) miss($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic write_48(input logic [12:0] address, input logic [47:0] value, input string what);
    write_ok(address, value[31:0], what);
    write_ok(address + 13'd4, {16'd0, value[47:32]}, what);
  endtask

  task automatic read_48(input logic [12:0] address, output logic [47:0] value, output logic [1:0] state,
                         input string what);
    logic [31:0] low;
    logic [31:0] high;
    read_ok(address, low, what);
    read_ok(address + 13'd4, high, what);
    value = {high[15:0], low};
    state = high[17:16];
  endtask

  task automatic wait_state(input logic [1:0] state, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_ok(REG_STATUS, status, what);
      if (status[1:0] === state) return;
    end
    miss($sformatf("%s: state %0d not reached, STATUS %h", what, state, status));
  endtask

  // input stream, changed only on rising core_clk edges
  bit stream_on = 1'b0;
  bit stop_at_frame = 1'b0;
  longint unsigned pairs_taken = 0;

  function automatic logic [15:0] pair_data(input longint unsigned index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9e37_79b1 + 32'h7f4a_7c15;
    return mixed[31:16] ^ mixed[15:0];
  endfunction

  always @(posedge core_clk) begin : stream
    if (ddc_tvalid === 1'b1) pairs_taken = pairs_taken + 1;
    if (stream_on && stop_at_frame && (pairs_taken % 8) == 0) stream_on = 1'b0;
    ddc_tvalid <= stream_on;
    ddc_tdata <= stream_on ? pair_data(pairs_taken) : 16'h0000;
  end

  task automatic start_stream();
    @(posedge core_clk);
    pairs_taken = 0;
    stop_at_frame = 1'b0;
    stream_on = 1'b1;
  endtask

  // stop before a frame start
  task automatic stop_stream_at_frame();
    stop_at_frame = 1'b1;
    for (int cycle = 0; stream_on && cycle < 64; cycle++) @(posedge core_clk);
    if (stream_on) miss("input stream did not stop at a frame start");
    repeat (24) @(posedge core_clk);
  endtask

  // channel stream
  bit collect_on = 1'b0;
  bit quiet_on = 1'b0;
  int beat_count = 0;
  int frame_position = -1;
  int order_misses = 0;
  int stray_beats = 0;
  logic [36:0] beats [BEATS];
  logic [36:0] golden [BEATS];

  function automatic logic [2:0] bitrev3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  always @(posedge core_clk) begin : channel_stream
    if (collect_on && chan_tvalid === 1'b1) begin
      if (chan_tuser[4] === 1'b1) frame_position = 0;
      if (frame_position < 0 || chan_tuser[3:0] !== {1'b0, bitrev3(3'(frame_position))}) order_misses++;
      if (beat_count < BEATS) beats[beat_count] = {chan_tuser, chan_tdata};
      beat_count++;
      if (frame_position >= 0) frame_position = (frame_position + 1) % 8;
    end
    if (quiet_on && chan_tvalid !== 1'b0) stray_beats++;
  end

  // watched signals, where a change after a falling core_clk edge and
  // before the next rising edge breaks the window rule, and a change at any
  // other instant than a rising edge breaks the strict rule
  bit watch_on = 1'b0;
  string stage = "setup";
  longint stage_fall_ps = -1;
  string window_first = "";
  string strict_first = "";
  string window_names[$];
  string strict_names[$];

  function automatic void add_name(ref string names[$], input string name);
    foreach (names[index]) if (names[index] == name) return;
    names.push_back(name);
  endfunction

  function automatic string join_names(input string names[$]);
    string text;
    text = "";
    foreach (names[index]) text = index == 0 ? names[index] : {text, ", ", names[index]};
    return text;
  endfunction

  function automatic void note_change(input string name);
    longint time_ps;
    longint phase;
    string where;
    if (!watch_on) return;
    time_ps = now_ps();
    phase = core_phase_ps(time_ps);
    if (phase == 0) return;
    where = $sformatf("%s at %s ns, %s ns after the rising edge", name, nanoseconds(time_ps), nanoseconds(phase));
    if (stage_fall_ps >= 0)
      where = $sformatf("%s and %s ns after core_rst_n fell", where, nanoseconds(time_ps - stage_fall_ps));
    if (phase > CORE_HIGH_PS) begin
      if (window_names.size() == 0) window_first = where;
      add_name(window_names, name);
    end
    if (strict_names.size() == 0) strict_first = where;
    add_name(strict_names, name);
  endfunction

  `define RESET_TB_WATCH(name, signal) always @(signal) note_change(name);
  `RESET_TB_WATCH("u_output.rst_n", u_dut.u_output.rst_n)
  `RESET_TB_WATCH("u_output.f_valid", u_dut.u_output.f_valid)
  `RESET_TB_WATCH("u_output.f_frame_start", u_dut.u_output.f_frame_start)
  `RESET_TB_WATCH("u_output.f_channel", u_dut.u_output.f_channel)
  `RESET_TB_WATCH("u_output.f_data", u_dut.u_output.f_data)
  `RESET_TB_WATCH("u_output.mute", u_dut.u_output.mute)
  `RESET_TB_WATCH("chan_tvalid", chan_tvalid)
  `RESET_TB_WATCH("chan_tdata", chan_tdata)
  `RESET_TB_WATCH("chan_tuser", chan_tuser)
  `RESET_TB_WATCH("u_bank_even.A_MEN", u_dut.u_delay.u_bank_even.u_macro.A_MEN)
  `RESET_TB_WATCH("u_bank_even.A_REN", u_dut.u_delay.u_bank_even.u_macro.A_REN)
  `RESET_TB_WATCH("u_bank_even.A_WEN", u_dut.u_delay.u_bank_even.u_macro.A_WEN)
  `RESET_TB_WATCH("u_bank_even.A_ADDR", u_dut.u_delay.u_bank_even.u_macro.A_ADDR)
  `RESET_TB_WATCH("u_bank_odd.A_MEN", u_dut.u_delay.u_bank_odd.u_macro.A_MEN)
  `RESET_TB_WATCH("u_bank_odd.A_REN", u_dut.u_delay.u_bank_odd.u_macro.A_REN)
  `RESET_TB_WATCH("u_bank_odd.A_WEN", u_dut.u_delay.u_bank_odd.u_macro.A_WEN)
  `RESET_TB_WATCH("u_bank_odd.A_ADDR", u_dut.u_delay.u_bank_odd.u_macro.A_ADDR)
  `RESET_TB_WATCH("u_table_0.A_MEN", u_dut.u_fraction.u_table_0.u_macro.A_MEN)
  `RESET_TB_WATCH("u_table_0.A_REN", u_dut.u_fraction.u_table_0.u_macro.A_REN)
  `RESET_TB_WATCH("u_table_0.A_WEN", u_dut.u_fraction.u_table_0.u_macro.A_WEN)
  `RESET_TB_WATCH("u_table_0.A_ADDR", u_dut.u_fraction.u_table_0.u_macro.A_ADDR)
  `RESET_TB_WATCH("u_table_1.A_MEN", u_dut.u_fraction.u_table_1.u_macro.A_MEN)
  `RESET_TB_WATCH("u_table_1.A_REN", u_dut.u_fraction.u_table_1.u_macro.A_REN)
  `RESET_TB_WATCH("u_table_1.A_WEN", u_dut.u_fraction.u_table_1.u_macro.A_WEN)
  `RESET_TB_WATCH("u_table_1.A_ADDR", u_dut.u_fraction.u_table_1.u_macro.A_ADDR)
  `undef RESET_TB_WATCH

  function automatic bit table_writing(input int table_index);
    if (table_index == 0)
      return u_dut.u_fraction.u_table_0.u_macro.A_MEN === 1'b1 && u_dut.u_fraction.u_table_0.u_macro.A_WEN === 1'b1;
    return u_dut.u_fraction.u_table_1.u_macro.A_MEN === 1'b1 && u_dut.u_fraction.u_table_1.u_macro.A_WEN === 1'b1;
  endfunction

  function automatic bit tables_reading();
    return u_dut.u_fraction.u_table_0.u_macro.A_MEN === 1'b1 && u_dut.u_fraction.u_table_0.u_macro.A_WEN === 1'b0 &&
           u_dut.u_fraction.u_table_1.u_macro.A_MEN === 1'b1 && u_dut.u_fraction.u_table_1.u_macro.A_WEN === 1'b0;
  endfunction

  // one line and at most one miss per stage
  int window_stages = 0;
  int strict_stages = 0;

  function automatic void close_stage();
    if (window_names.size() > 0) begin
      $display("reset_tb: %s %s: window rule broken, first %s; signals %s", case_name, stage, window_first,
               join_names(window_names));
      window_stages++;
      miss($sformatf("%s: %s, between a falling and a rising core_clk edge", stage, window_first));
    end else if (strict_names.size() > 0) begin
      $display("reset_tb: %s %s: window rule kept, strict rule broken, first %s; signals %s", case_name, stage,
               strict_first, join_names(strict_names));
      strict_stages++;
      miss($sformatf("%s: %s, away from a rising core_clk edge", stage, strict_first));
    end else if (stage_fall_ps >= 0) begin
      $display("reset_tb: %s %s: every watched signal changed on rising core_clk edges only", case_name, stage);
    end
    window_names.delete();
    strict_names.delete();
    window_first = "";
    strict_first = "";
  endfunction

  function automatic void open_stage(input string name, input longint fall_ps);
    close_stage();
    stage = name;
    stage_fall_ps = fall_ps;
  endfunction

  // model unit accumulators
  typedef struct packed {
    logic [47:0] delay;
    logic [47:0] drate;
    logic [47:0] daccel;
    logic [47:0] phase;
    logic [47:0] prate;
    logic [47:0] paccel;
  } segment_t;

  typedef struct packed {
    logic [91:0] d;
    logic [71:0] d1;
    logic [47:0] d2;
    logic [79:0] p;
    logic [71:0] p1;
    logic [47:0] p2;
  } model_t;

  function automatic model_t model_load(input segment_t segment);
    model_t state;
    state.d = {segment.delay, 44'd0};
    state.d1 = {segment.drate, 24'd0};
    state.d2 = segment.daccel;
    state.p = {segment.phase, 32'd0};
    state.p1 = {segment.prate, 24'd0};
    state.p2 = segment.paccel;
    return state;
  endfunction

  function automatic model_t model_step(input model_t state);
    model_t next;
    next = state;
    next.d = state.d + {{19{state.d1[71]}}, state.d1, 1'b0} + {{44{state.d2[47]}}, state.d2};
    next.d1 = state.d1 + {{23{state.d2[47]}}, state.d2, 1'b0};
    next.p = state.p + {{7{state.p1[71]}}, state.p1, 1'b0} + {{32{state.p2[47]}}, state.p2};
    next.p1 = state.p1 + {{23{state.p2[47]}}, state.p2, 1'b0};
    return next;
  endfunction

  // terms of an even count in a run that took the segment at count start
  task automatic model_at(input segment_t segment, input longint unsigned start, input longint unsigned count,
                          output logic [47:0] delay, output logic [47:0] phase);
    model_t state;
    state = model_load(segment);
    for (longint unsigned n = start; n < count; n += 2) state = model_step(state);
    delay = state.d[91:44];
    phase = state.p[79:32];
  endtask

  localparam segment_t SEGMENT_A = '{
    delay: 48'h0640_0000_0000,  // 100 samples
    drate: 48'h0000_1a2b_3c4d,
    daccel: 48'h0000_0000_5a5a,
    phase: 48'h1234_5678_9abc,
    prate: 48'h0012_3456_789a,
    paccel: 48'hffff_ffff_f123
  };

  localparam segment_t SEGMENT_B = '{
    delay: 48'h12c0_0000_0000,  // 300 samples
    drate: 48'hffff_f000_1234,
    daccel: 48'h0000_0000_0000,
    phase: 48'h8765_4321_0fed,
    prate: 48'hfff0_0000_1111,
    paccel: 48'h0000_0000_0077
  };

  // 24 samples, drifting by one delay bin in 64, so the kept beats use bins 0 to 2
  localparam segment_t SEGMENT_RUN = '{
    delay: 48'h0180_0000_0000,
    drate: 48'h1000_0000_0000,
    daccel: 48'h0000_0000_0000,
    phase: 48'h2000_0000_0000,
    prate: 48'h0003_0000_0000,
    paccel: 48'h0000_0000_0000
  };

  task automatic write_segment(input segment_t segment, input logic [47:0] count, input string what);
    write_48(REG_SEG_DELAY, segment.delay, what);
    write_48(REG_SEG_DELAY + 13'h08, segment.drate, what);
    write_48(REG_SEG_DELAY + 13'h10, segment.daccel, what);
    write_48(REG_SEG_DELAY + 13'h18, segment.phase, what);
    write_48(REG_SEG_DELAY + 13'h20, segment.prate, what);
    write_48(REG_SEG_DELAY + 13'h28, segment.paccel, what);
    write_48(REG_SEG_COUNT, count, what);
  endtask

  task automatic read_snapshot(output logic [47:0] count, output logic [1:0] state, output logic [47:0] delay,
                               output logic [47:0] phase, input string what);
    logic [1:0] unused;
    write_ok(REG_SNAP_CTRL, 32'd1, {what, ": SNAP_CTRL"});
    read_48(REG_SNAP_COUNT, count, state, {what, ": SNAP_COUNT"});
    read_48(REG_SNAP_DELAY, delay, unused, {what, ": SNAP_DELAY"});
    read_48(REG_SNAP_PHASE, phase, unused, {what, ": SNAP_PHASE"});
    $display("reset_tb: %s snapshot: count %0d state %0d delay %h phase %h", what, count, state, delay, phase);
  endtask

  task automatic expect_status(input logic [1:0] state, input bit armed, input string what);
    read_expect(REG_STATUS, {29'd0, armed, state}, {what, ": STATUS"});
  endtask

  // resets
  task automatic initial_reset();
    repeat (10) @(posedge axi_clk);
    #5.1;
    axi_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    watch_on = 1'b1;
  endtask

  task automatic release_core_reset();
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
    present_now = 1'b1;
  endtask

  // the runs read delay bins below TABLE_BINS, and the words that the
  // table-write case changes lie at bins 31 to 56, so the beats stay the same
  int taps = 0;
  logic [31:0] table_words [2][512];
  bit table_known [2][512];

  function automatic logic [31:0] table_pattern(input int table_index, input int slot, input int bin);
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = 12'(1200 - 90 * slot + 7 * bin);
    quadrature = 12'(-300 + 75 * slot - 5 * bin + 100 * table_index);
    return {4'(3 + table_index), quadrature, 4'(bin), in_phase};
  endfunction

  function automatic logic [12:0] table_address(input int table_index, input int address);
    return (table_index == 0 ? REG_TABLE0 : REG_TABLE1) + 13'(4 * address);
  endfunction

  task automatic table_write(input int table_index, input int address, input logic [31:0] value);
    write_ok(table_address(table_index, address), value, $sformatf("table %0d word %0d", table_index, address));
    table_words[table_index][address] = value;
    table_known[table_index][address] = 1'b1;
  endtask

  task automatic table_check(input int table_index, input int address, input string what);
    read_expect(table_address(table_index, address), table_words[table_index][address],
                $sformatf("%s: table %0d word %0d", what, table_index, address));
  endtask

  task automatic load_tables();
    for (int table_index = 0; table_index < 2; table_index++)
      for (int slot = 0; slot < 8; slot++)
        for (int bin = 0; bin < TABLE_BINS; bin++)
          table_write(table_index, slot * 64 + bin, table_pattern(table_index, slot, bin));
  endtask

  task automatic check_all_tables(input string what);
    for (int table_index = 0; table_index < 2; table_index++)
      for (int address = 0; address < 512; address++)
        if (table_known[table_index][address]) table_check(table_index, address, what);
  endtask

  task automatic load_coefficients();
    logic [31:0] id;
    read_ok(REG_ID, id, "ID");
    if (id[31:16] !== 16'h4348) miss($sformatf("ID reads %h", id));
    taps = int'(id[3:0]);
    for (int index = 0; index < 16 * taps; index++)
      write_ok(REG_PFB_COEF + 13'(4 * index), 32'(8'((index * 37) % 97 - 48)), "PFB_COEF");
  endtask

  // the stream starts in WAIT_START with the segment armed at count 0, so
  // every run starts on its first pair and must repeat the first run's beats
  bit golden_kept = 1'b0;

  task automatic run_and_compare(input string what);
    int nonzero;
    int first_difference;
    load_coefficients();
    write_segment(SEGMENT_RUN, 48'd0, {what, ": segment"});
    write_ok(REG_SEG_CTRL, 32'd1, {what, ": arm"});
    write_ok(REG_CONTROL, 32'd1, {what, ": run"});
    expect_status(WAIT_START, 1'b1, {what, ": before the stream"});

    quiet_on = 1'b0;
    beat_count = 0;
    frame_position = -1;
    order_misses = 0;
    collect_on = 1'b1;
    start_stream();
    for (int cycle = 0; beat_count < BEATS && cycle < 4 * BEATS + 400; cycle++) @(posedge core_clk);
    collect_on = 1'b0;
    if (beat_count < BEATS) begin
      miss($sformatf("%s: %0d beats, expected %0d", what, beat_count, BEATS));
      return;
    end
    if (order_misses > 0) miss($sformatf("%s: %0d beats out of channel order", what, order_misses));

    nonzero = 0;
    first_difference = -1;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beats[beat][31:0] != 32'd0) nonzero++;
      if (golden_kept && beats[beat] !== golden[beat] && first_difference < 0) first_difference = beat;
    end
    if (!golden_kept) begin
      if (nonzero < BEATS / 2) miss($sformatf("%s: only %0d of %0d beats carry data", what, nonzero, BEATS));
      golden = beats;
      golden_kept = 1'b1;
    end else if (first_difference >= 0) begin
      miss($sformatf("%s: beat %0d is %h, the first run gave %h", what, first_difference, beats[first_difference],
                     golden[first_difference]));
    end else begin
      $display("reset_tb: %s: %0d beats equal to the first run's", what, BEATS);
    end
    read_expect(REG_SWAP_COUNT, 32'd1, {what, ": SWAP_COUNT"});
    expect_status(RUNNING, 1'b0, {what, ": running"});
  endtask

  task automatic stop_run(input string what);
    write_ok(REG_CONTROL, 32'd0, {what, ": stop"});
    wait_state(HELD, {what, ": stop"});
    stream_on = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // state after a core reset
  task automatic after_core_reset(input int probe_table, input int probe_address, input string what);
    table_check(probe_table, probe_address, {what, ": first access after the reset"});
    read_expect(REG_CONTROL, 32'd0, {what, ": CONTROL after the reset"});
    expect_status(HELD, 1'b0, {what, ": after the reset"});
    read_expect(REG_SWAP_COUNT, 32'd0, {what, ": SWAP_COUNT after the reset"});
    if (stray_beats > 0) miss($sformatf("%s: %0d beats after the reset, before a run", what, stray_beats));
  endtask

  // falling core_rst_n after a rising core_clk edge, ten in each half cycle
  localparam int RUNNING_OFFSETS = 20;
  localparam longint RUNNING_OFFSET_PS [RUNNING_OFFSETS] = '{
    40, 300, 700, 1100, 1500, 1900, 2300, 2700, 3100, 3520,
    3620, 4000, 4400, 4800, 5200, 5600, 6000, 6400, 6800, 7100
  };

  function automatic string half_name(input longint offset_ps);
    string name;
    name = core_phase_ps(CORE_FIRST_RISE_PS + offset_ps) < CORE_HIGH_PS ? "high" : "low";
    return name;
  endfunction

  // core reset while RUNNING, with a beat and a table read in every cycle
  task automatic case_reset_running();
    string what;

    load_tables();
    run_and_compare("first run");
    for (int index = 0; index < RUNNING_OFFSETS; index++) begin
      what = $sformatf("offset %s ns, %s half", nanoseconds(RUNNING_OFFSET_PS[index]),
                       half_name(RUNNING_OFFSET_PS[index]));
      @(posedge core_clk);
      #0.02;
      if (!(u_dut.u_output.f_valid === 1'b1 && tables_reading()))
        miss($sformatf("%s: no beat or no table read in the cycle of the reset", what));
      #(real'(RUNNING_OFFSET_PS[index] - 20) / 1000.0);
      core_rst_n = 1'b0;
      open_stage(what, now_ps());
      stream_on = 1'b0;
      stray_beats = 0;
      repeat (4) @(posedge core_clk);
      quiet_on = 1'b1;
      release_core_reset();
      after_core_reset(index % 2, (index % 8) * 64 + index % TABLE_BINS, what);
      close_stage();
      stage = $sformatf("run after %s", what);
      stage_fall_ps = -1;
      run_and_compare($sformatf("run after %s", what));
    end
    close_stage();
    stop_run("last run");
    check_all_tables("end");
  endtask

  // core reset around the core_clk edge that writes a table word in HELD,
  // where the macro takes the write on the edge after the one that raises its
  // write pins, and core_rst_n falls from one cycle before that edge to one
  // cycle after it
  localparam int WRITE_OFFSETS = 24;
  localparam longint WRITE_STEP_PS = 595;
  localparam longint WRITE_FIRST_PS = 150;

  logic [1:0] pending_resp;
  bit pending_done;

  function automatic int target_address(input int index);
    return (index % 8) * 64 + 32 + index;
  endfunction

  task automatic pending_write(input int table_index, input int address, input logic [31:0] value);
    pending_done = 1'b0;
    axi_write(table_address(table_index, address), value, pending_resp);
    pending_done = 1'b1;
  endtask

  task automatic case_reset_table_write();
    longint offset_ps;
    int table_index;
    int address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [1:0] resp;
    bit found;
    string what;

    load_tables();
    for (int index = 0; index < WRITE_OFFSETS; index++)
      for (int neighbour = -1; neighbour <= 1; neighbour++)
        table_write(index % 2, target_address(index) + neighbour,
                    32'h5a00_0000 | 32'(index << 4) | 32'(neighbour + 1));
    run_and_compare("first run");
    stop_run("first run");

    for (int index = 0; index < WRITE_OFFSETS; index++) begin
      table_index = index % 2;
      address = target_address(index);
      old_value = table_words[table_index][address];
      new_value = 32'hc3c0_0000 | (32'(index) << 8) | 32'(address[7:0]);
      offset_ps = WRITE_FIRST_PS + index * WRITE_STEP_PS;
      if (offset_ps < CORE_PERIOD_PS)
        what = $sformatf("write edge -%s ns, %s half", nanoseconds(CORE_PERIOD_PS - offset_ps), half_name(offset_ps));
      else
        what = $sformatf("write edge +%s ns, %s half", nanoseconds(offset_ps - CORE_PERIOD_PS), half_name(offset_ps));

      fork
        pending_write(table_index, address, new_value);
      join_none
      found = 1'b0;
      for (int cycle = 0; !found && cycle < 400; cycle++) begin
        @(posedge core_clk);
        #0.02;
        found = table_writing(table_index);
      end
      if (!found) begin
        miss($sformatf("%s: the table write never reached the macro", what));
        wait (pending_done);
        continue;
      end
      #(real'(offset_ps - 20) / 1000.0);
      core_rst_n = 1'b0;
      open_stage(what, now_ps());
      stray_beats = 0;
      quiet_on = 1'b1;
      for (int cycle = 0; !pending_done && cycle < RESET_AXI_CYCLES; cycle++) @(posedge axi_clk);
      if (!pending_done) miss($sformatf("%s: no response to the table write during the reset", what));
      wait (pending_done);
      release_core_reset();

      // old or new word, and new after OKAY
      axi_read(table_address(table_index, address), seen, resp);
      if (resp !== RESP_OKAY) begin
        miss($sformatf("%s: first access after the reset answered %b", what, resp));
      end else if (seen !== new_value && (seen !== old_value || pending_resp === RESP_OKAY)) begin
        miss($sformatf("%s: word %0d of table %0d reads %h after a write answered %b (old %h, new %h)", what,
                       address, table_index, seen, pending_resp, old_value, new_value));
      end
      if (seen === new_value)
        $display("reset_tb: %s: write answered %b, word written", what, pending_resp);
      else
        $display("reset_tb: %s: write answered %b, word unchanged", what, pending_resp);
      table_words[table_index][address] = seen;

      // neighbours and first words kept
      table_check(table_index, address - 1, what);
      table_check(table_index, address + 1, what);
      table_check(0, 0, what);
      table_check(1, 0, what);
      read_expect(REG_CONTROL, 32'd0, {what, ": CONTROL after the reset"});
      expect_status(HELD, 1'b0, {what, ": after the reset"});
      if (stray_beats > 0) miss($sformatf("%s: %0d beats after the reset, before a run", what, stray_beats));
      close_stage();
      stage = $sformatf("run after %s", what);
      stage_fall_ps = -1;
      run_and_compare($sformatf("run after %s", what));
      stop_run($sformatf("run after %s", what));
    end
    close_stage();
    check_all_tables("end");
  endtask

  // snapshots
  logic [47:0] held_delay;
  logic [47:0] held_phase;
  logic [47:0] snap_count;
  logic [1:0] snap_state;
  logic [47:0] snap_delay;
  logic [47:0] snap_phase;

  task automatic check_running_snapshot(input segment_t segment, input longint unsigned start, input string what);
    logic [47:0] delay;
    logic [47:0] phase;
    read_snapshot(snap_count, snap_state, snap_delay, snap_phase, what);
    if (snap_state !== RUNNING) miss($sformatf("%s: snapshot state %0d, expected RUNNING", what, snap_state));
    if (snap_count[0] !== 1'b0 || snap_count < start) miss($sformatf("%s: snapshot count %0d", what, snap_count));
    model_at(segment, start, snap_count, delay, phase);
    if (snap_delay !== delay || snap_phase !== phase)
      miss($sformatf("%s: delay %h phase %h at count %0d, the model gives %h %h", what, snap_delay, snap_phase,
                     snap_count, delay, phase));
  endtask

  task automatic start_segment_a_run();
    write_segment(SEGMENT_A, 48'd0, "segment A");
    write_ok(REG_SEG_CTRL, 32'd1, "segment A arm");
    write_ok(REG_CONTROL, 32'd1, "run");
    expect_status(WAIT_START, 1'b1, "before the stream");
    start_stream();
    repeat (200) @(posedge core_clk);
    expect_status(RUNNING, 1'b0, "segment A running");
    read_expect(REG_SWAP_COUNT, 32'd1, "SWAP_COUNT of the run start");
    check_running_snapshot(SEGMENT_A, 0, "running");
  endtask

  // held terms, found among the run's counts
  task automatic take_held_terms();
    model_t state;
    longint unsigned count;
    bit matched;
    write_ok(REG_CONTROL, 32'd0, "stop");
    wait_state(HELD, "stop");
    read_snapshot(snap_count, snap_state, held_delay, held_phase, "reference in HELD");
    if (snap_state !== HELD) miss($sformatf("reference snapshot state %0d, expected HELD", snap_state));
    state = model_load(SEGMENT_A);
    matched = 1'b0;
    for (count = 0; count <= snap_count && !matched; count += 2) begin
      matched = state.d[91:44] === held_delay && state.p[79:32] === held_phase;
      if (!matched) state = model_step(state);
    end
    if (!matched) miss("held terms are the model's at no count of the run");
    else $display("reset_tb: held terms are the model's at count %0d", count - 2);
  endtask

  task automatic arm_segment_b(input logic [1:0] state);
    write_segment(SEGMENT_B, 48'd0, "segment B");
    write_ok(REG_SEG_CTRL, 32'd1, "segment B arm");
    expect_status(state, 1'b1, "segment B armed");
  endtask

  task automatic check_held_snapshot(input logic [1:0] state, input string what);
    string armed_terms;
    read_snapshot(snap_count, snap_state, snap_delay, snap_phase, what);
    if (snap_state !== state) miss($sformatf("%s: snapshot state %0d, expected %0d", what, snap_state, state));
    if (snap_count !== 48'(2 * pairs_taken))
      miss($sformatf("%s: snapshot count %0d, the stream stopped before count %0d", what, snap_count, 2 * pairs_taken));
    if (snap_count[3:0] !== 4'd0) miss($sformatf("%s: snapshot count %0d is not a frame start", what, snap_count));
    if (snap_delay !== held_delay || snap_phase !== held_phase) begin
      armed_terms = "";
      if (snap_delay === SEGMENT_B.delay && snap_phase === SEGMENT_B.phase)
        armed_terms = ", the armed segment's D0 and P0";
      miss($sformatf("%s: delay %h phase %h%s, expected the held %h %h", what, snap_delay, snap_phase, armed_terms,
                     held_delay, held_phase));
    end
  endtask

  task automatic case_snapshot_held();
    start_segment_a_run();
    take_held_terms();
    arm_segment_b(HELD);
    stop_stream_at_frame();
    check_held_snapshot(HELD, "HELD, input stopped at a frame start");
    expect_status(HELD, 1'b1, "after the snapshot");
    read_expect(REG_SWAP_COUNT, 32'd1, "SWAP_COUNT in HELD");

    // more frame starts in HELD
    stop_at_frame = 1'b0;
    stream_on = 1'b1;
    repeat (40) @(posedge core_clk);
    stop_stream_at_frame();
    check_held_snapshot(HELD, "HELD, after more frame starts");
    expect_status(HELD, 1'b1, "after more frame starts");
    read_expect(REG_SWAP_COUNT, 32'd1, "SWAP_COUNT after more frame starts");
  endtask

  task automatic case_snapshot_wait();
    longint unsigned start;
    start_segment_a_run();
    take_held_terms();
    arm_segment_b(HELD);
    stop_stream_at_frame();
    write_ok(REG_CONTROL, 32'd1, "run with the input stopped");
    repeat (40) @(posedge core_clk);
    expect_status(WAIT_START, 1'b1, "waiting for the input");
    check_held_snapshot(WAIT_START, "WAIT_START, input stopped at a frame start");
    expect_status(WAIT_START, 1'b1, "after the snapshot");
    read_expect(REG_SWAP_COUNT, 32'd1, "SWAP_COUNT in WAIT_START");

    // run start at the stopped count
    start = 2 * pairs_taken;
    stop_at_frame = 1'b0;
    stream_on = 1'b1;
    repeat (120) @(posedge core_clk);
    expect_status(RUNNING, 1'b0, "segment B running");
    read_expect(REG_SWAP_COUNT, 32'd2, "SWAP_COUNT after the run start");
    check_running_snapshot(SEGMENT_B, start, "segment B running");
  endtask

  // with the stream stopped before a frame start in RUNNING, segment B is
  // armed and no pair arrives to take it, so the RUNNING snapshot gives the
  // next pair's terms, which are segment B's, and the DRAINING one the held
  // terms of segment A
  task automatic case_snapshot_drain();
    longint unsigned stopped;
    start_segment_a_run();
    stop_stream_at_frame();
    stopped = 2 * pairs_taken;
    model_at(SEGMENT_A, 0, stopped, held_delay, held_phase);
    arm_segment_b(RUNNING);

    read_snapshot(snap_count, snap_state, snap_delay, snap_phase, "RUNNING, input stopped");
    if (snap_state !== RUNNING || snap_count !== 48'(stopped))
      miss($sformatf("RUNNING snapshot: state %0d count %0d, expected RUNNING at %0d", snap_state, snap_count,
                     stopped));
    if (snap_delay !== SEGMENT_B.delay || snap_phase !== SEGMENT_B.phase)
      miss($sformatf("RUNNING snapshot before the swap: delay %h phase %h, expected segment B's %h %h", snap_delay,
                     snap_phase, SEGMENT_B.delay, SEGMENT_B.phase));

    write_ok(REG_CONTROL, 32'd0, "stop");
    check_held_snapshot(DRAINING, "DRAINING, input stopped at a frame start");
    wait_state(HELD, "after the drain");
    expect_status(HELD, 1'b1, "after the drain");
    read_expect(REG_SWAP_COUNT, 32'd1, "SWAP_COUNT after the drain");
    check_held_snapshot(HELD, "HELD after the drain");
  endtask

  // case
  initial begin : run_case
    if (!$value$plusargs("test=%s", case_name)) $fatal(1, "no +test=CASE");
    initial_reset();

    case (case_name)
      "snapshot_held": case_snapshot_held();
      "snapshot_wait": case_snapshot_wait();
      "snapshot_drain": case_snapshot_drain();
      "reset_running": case_reset_running();
      "reset_table_write": case_reset_table_write();
      default: $fatal(1, "unknown case %s", case_name);
    endcase
    close_stage();

    if (case_name.substr(0, 4) == "reset")
      $display("reset_tb: %s: window rule broken in %0d stages, strict rule alone in %0d", case_name, window_stages,
               strict_stages);
    if (misses == 0) begin
      $display("reset_tb: case %s PASS", case_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("reset_tb: case %s FAIL, %0d misses, first: %s", case_name, misses, first_miss);
      $display("BENCH FAIL");
      $fatal(1, "%0d misses", misses);
    end
  end

  // watchdog in simulated time
  initial begin
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("reset_tb: case %s TIMEOUT after %0d us in stage %s", case_name, limit_us, stage);
    $display("BENCH FAIL");
    $fatal(1, "time-out");
  end

endmodule
