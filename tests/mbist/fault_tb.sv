`timescale 1ns / 1ps

module fault_tb;

  // register map
  localparam logic [12:0] REG_CONTROL = 13'h0004;
  localparam logic [12:0] REG_STATUS = 13'h0008;
  localparam logic [12:0] REG_MBIST_CTRL = 13'h0080;
  localparam logic [12:0] REG_MBIST_STATUS = 13'h0084;
  localparam logic [12:0] REG_MBIST_FAIL = 13'h0088;
  localparam logic [12:0] REG_TABLE0 = 13'h0800;
  localparam logic [12:0] REG_TABLE1 = 13'h1000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] STATE_HELD = 2'd0;
  localparam logic [1:0] STATE_WAIT_START = 2'd1;

  // clocks in ps, so that the two halves add up to the period
  localparam int CORE_PERIOD_PS = 7143;
  localparam int AXI_PERIOD_PS = 17391;
  localparam real DRIVE_DELAY_NS = 1.0;

  // the test's length from the start, and a loose bound on the start's
  // crossing from its handshake into the core
  localparam int TEST_CYCLES = 10243;
  localparam int START_CROSSING_CYCLES = 16;

  localparam int AXI_LIMIT = 400;
  localparam int POLL_LIMIT = 2000;
  localparam int RESET_AXI_CYCLES = 10;

  // clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint unsigned core_cycle = 0;

  initial begin
    forever begin
      #(real'(CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(CORE_PERIOD_PS / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      axi_clk = 1'b1;
      #(real'(AXI_PERIOD_PS / 2) / 1000.0);
      axi_clk = 1'b0;
      #(real'(AXI_PERIOD_PS - AXI_PERIOD_PS / 2) / 1000.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // dut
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
    .ddc_tvalid     (1'b0),
    .ddc_tdata      (16'h0000),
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
  string case_name = "unnamed";
  int errors = 0;

  function automatic void error(input string message);
    $display("FAULT BENCH ERROR %s: %s (core cycle %0d, %0t)", case_name, message, core_cycle, $realtime);
    errors = errors + 1;
  endfunction

  // AXI4-Lite master. Inputs change DRIVE_DELAY_NS after a rising edge, and
  // a handshake is judged at the falling edge before the rising edge that
  // takes it, when both sides are settled.
  task automatic drive_edge();
    @(posedge axi_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output longint unsigned taken_cycle);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int cycle;

    resp = 2'bxx;
    drive_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    for (cycle = 0; !(address_done && data_done) && cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      @(posedge axi_clk);
      taken_cycle = core_cycle;
      #(DRIVE_DELAY_NS);
      if (address_now) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end
    if (!(address_done && data_done)) begin
      error($sformatf("write to %h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      return;
    end

    for (cycle = 0; cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_bvalid) begin
        resp = s_axil_bresp;
        break;
      end
    end
    drive_edge();
    s_axil_bready = 1'b0;
    if (resp === 2'bxx) error($sformatf("no write response from %h", address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output longint unsigned taken_cycle, output longint unsigned answer_cycle);
    int cycle;
    bit taken;

    resp = 2'bxx;
    data = 'x;
    drive_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    taken = 1'b0;
    for (cycle = 0; !taken && cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      taken = s_axil_arvalid && s_axil_arready;
      @(posedge axi_clk);
      taken_cycle = core_cycle;
      #(DRIVE_DELAY_NS);
      if (taken) s_axil_arvalid = 1'b0;
    end
    if (!taken) begin
      error($sformatf("read of %h not accepted", address));
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    for (cycle = 0; cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
    end
    drive_edge();
    answer_cycle = core_cycle;
    s_axil_rready = 1'b0;
    if (resp === 2'bxx) error($sformatf("no read response from %h", address));
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] resp;
    longint unsigned taken_cycle;
    axi_write(address, data, resp, taken_cycle);
    if (resp !== expected) error($sformatf("%s: write response %b, expected %b", what, resp, expected));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    axi_read(address, data, resp, taken_cycle, answer_cycle);
    if (resp !== expected_resp) error($sformatf("%s: read response %b, expected %b", what, resp, expected_resp));
    else if (resp === RESP_OKAY && data !== expected)
      error($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic wait_state(input logic [1:0] state);
    logic [31:0] data;
    logic [1:0] resp;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    for (int poll = 0; poll < 50; poll++) begin
      axi_read(REG_STATUS, data, resp, taken_cycle, answer_cycle);
      if (resp === RESP_OKAY && data[1:0] === state) return;
    end
    error($sformatf("state %0d not reached", state));
  endtask

  // result fields
  function automatic string describe(input logic [31:0] word);
    if (!word[31]) return "no failure";
    return $sformatf("macro %0d address %0d element %0d background %0d bit %0d multiple %0d",
                     word[10:9], word[8:0], word[14:12], word[15], word[20:16], word[21]);
  endfunction

  function automatic logic [31:0] checkerboard_zero(input int address);
    return {32{address[2] ^ address[0]}};
  endfunction

  // case
  initial begin : run_case
    logic [3:0] expected_fail_bits;
    logic [31:0] expected_fail_word;
    logic [31:0] expected_status;
    logic [31:0] status;
    logic [31:0] fail_word;
    logic [31:0] data;
    logic [1:0] resp;
    longint unsigned start_cycle;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    longint unsigned last_busy_cycle;
    longint unsigned done_cycle;
    bit done_seen;
    bit busy_seen;
    bit check_contents;

    void'($value$plusargs("case=%s", case_name));
    expected_fail_bits = 4'h0;
    expected_fail_word = 32'h0;
    void'($value$plusargs("expect_fail_bits=%h", expected_fail_bits));
    void'($value$plusargs("expect_fail_word=%h", expected_fail_word));
    check_contents = $test$plusargs("contents");
    expected_status = {24'd0, expected_fail_bits, 2'b00, 2'b10};

    // reset, released away from the clock edges
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #5.1;
    axi_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);

    read_expect(REG_MBIST_STATUS, 32'd0, RESP_OKAY, "status after reset");
    read_expect(REG_MBIST_FAIL, 32'd0, RESP_OKAY, "fail word after reset");

    // a start outside HELD is refused
    write_expect(REG_CONTROL, 32'd1, RESP_OKAY, "run set");
    wait_state(STATE_WAIT_START);
    write_expect(REG_MBIST_CTRL, 32'd1, RESP_SLVERR, "start in WAIT_START");
    read_expect(REG_MBIST_STATUS, 32'd0, RESP_OKAY, "status after a refused start");
    write_expect(REG_CONTROL, 32'd0, RESP_OKAY, "run clear");
    wait_state(STATE_HELD);

    // start and poll until done
    axi_write(REG_MBIST_CTRL, 32'd1, resp, start_cycle);
    if (resp !== RESP_OKAY) error($sformatf("start answered %b", resp));
    done_seen = 1'b0;
    busy_seen = 1'b0;
    last_busy_cycle = start_cycle;
    done_cycle = start_cycle;
    for (int poll = 0; poll < POLL_LIMIT && !done_seen; poll++) begin
      axi_read(REG_MBIST_STATUS, status, resp, taken_cycle, answer_cycle);
      if (resp !== RESP_OKAY) error($sformatf("status poll answered %b", resp));
      if (status[1]) begin
        done_seen = 1'b1;
        done_cycle = answer_cycle;
        if (status[0]) error("busy and done together");
      end else begin
        last_busy_cycle = taken_cycle;
        if (!status[0]) error($sformatf("neither busy nor done %0d cycles after the start", taken_cycle - start_cycle));
        if (!busy_seen) begin
          // refusals while the test runs
          busy_seen = 1'b1;
          read_expect(REG_TABLE0, 32'd0, RESP_SLVERR, "table read during the test");
          write_expect(REG_CONTROL, 32'd1, RESP_SLVERR, "run set during the test");
          read_expect(REG_CONTROL, 32'd0, RESP_OKAY, "control after a refused run");
          write_expect(REG_MBIST_CTRL, 32'd1, RESP_SLVERR, "start during the test");
        end
      end
    end
    if (!done_seen) error("done not seen");

    // done's timing, from the polls on either side of it
    if (done_seen) begin
      if (done_cycle - start_cycle < TEST_CYCLES)
        error($sformatf("done read %0d core cycles after the start, before %0d", done_cycle - start_cycle, TEST_CYCLES));
      if (last_busy_cycle - start_cycle > TEST_CYCLES + START_CROSSING_CYCLES)
        error($sformatf("busy read %0d core cycles after the start, later than %0d", last_busy_cycle - start_cycle,
                        TEST_CYCLES + START_CROSSING_CYCLES));
      $display("done between core cycles %0d and %0d after the start", last_busy_cycle - start_cycle,
               done_cycle - start_cycle);
    end

    // result
    axi_read(REG_MBIST_STATUS, status, resp, taken_cycle, answer_cycle);
    axi_read(REG_MBIST_FAIL, fail_word, resp, taken_cycle, answer_cycle);
    $display("case %s: expected status %h fail %h (%s)", case_name, expected_status, expected_fail_word,
             describe(expected_fail_word));
    $display("case %s: seen     status %h fail %h (%s)", case_name, status, fail_word, describe(fail_word));
    if (status !== expected_status) error("MBIST_STATUS differs");
    if (fail_word !== expected_fail_word) error("MBIST_FAIL differs");

    // With fault-free tables, the words read hold the checkerboard's value 0
    // and the register port reaches the tables again.
    if (check_contents) begin
      for (int address = 0; address < 8; address++) begin
        read_expect(REG_TABLE0 + 13'(4 * address), checkerboard_zero(address), RESP_OKAY, "table 0 after the test");
        read_expect(REG_TABLE1 + 13'(4 * (504 + address)), checkerboard_zero(504 + address), RESP_OKAY,
                    "table 1 after the test");
      end
      write_expect(REG_TABLE0 + 13'(4 * 9), 32'h1234_5678, RESP_OKAY, "table 0 write after the test");
      write_expect(REG_TABLE1 + 13'(4 * 300), 32'h9abc_def0, RESP_OKAY, "table 1 write after the test");
      read_expect(REG_TABLE0 + 13'(4 * 9), 32'h1234_5678, RESP_OKAY, "table 0 read back");
      read_expect(REG_TABLE1 + 13'(4 * 300), 32'h9abc_def0, RESP_OKAY, "table 1 read back");
    end

    if (errors == 0) begin
      $display("FAULT CASE PASS %s", case_name);
      $finish;
    end else begin
      $display("FAULT CASE FAIL %s (%0d errors)", case_name, errors);
      $fatal(1, "fault case failed");
    end
  end

  // watchdog
  initial begin
    #(3.0 * TEST_CYCLES * CORE_PERIOD_PS / 1000.0 + 20000.0);
    $display("FAULT CASE FAIL %s (no verdict)", case_name);
    $fatal(1, "fault bench timed out");
  end

endmodule
