`timescale 1ns / 100fs

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real AXI_PERIOD_NS = 17.391;
  localparam real AXI_RESET_NS = 3.0 * AXI_PERIOD_NS;
  localparam real CORE_RESET_NS = 5.0 * AXI_PERIOD_NS;
  localparam int SETTLE_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int FRAME_BUS_CYCLES = 2;
  localparam int READ_CYCLES = 32;
  localparam logic [12:0] ID_ADDRESS = 13'h0000;
  localparam logic [12:0] CONTROL_ADDRESS = 13'h0004;

  // clocks
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(AXI_PERIOD_NS / 2.0) axi_clk = ~axi_clk;

  // The straps are tied on the chip. Every other input is left unknown until
  // the resets have been held for their minimum length.
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in;
  logic ddc_tvalid;
  logic [15:0] ddc_tdata;
  logic [127:0] fb_in_data;
  logic [15:0] fb_in_side;
  logic s_axil_awvalid;
  logic [12:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bready;
  logic s_axil_arvalid;
  logic [12:0] s_axil_araddr;
  logic s_axil_rready;

  wire [7:0] scan_out;
  wire chan_tvalid;
  wire [31:0] chan_tdata;
  wire [4:0] chan_tuser;
  wire [127:0] fb_out_data;
  wire [15:0] fb_out_side;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  agrigento_chan dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ddc_tvalid     (ddc_tvalid),
    .ddc_tdata      (ddc_tdata),
    .chan_tvalid    (chan_tvalid),
    .chan_tdata     (chan_tdata),
    .chan_tuser     (chan_tuser),
    .fb_in_data     (fb_in_data),
    .fb_in_side     (fb_in_side),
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

  // control outputs
  int failures = 0;
  int samples = 0;
  bit reported [string];

  task automatic check_port(input string name, input int width, input logic [7:0] value, input string when);
    string bits;

    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists({name, when})) begin
        reported[{name, when}] = 1'b1;
        bits = $sformatf("%b", value);
        $error("four-state: %s is %0d'b%s %s (at %0.3f ns)", name, width, bits.substr(8 - width, 7), when,
          $realtime);
      end
    end
  endtask

  task automatic check_controls(input string when);
    samples++;
    check_port("chan_tvalid", 1, chan_tvalid, when);
    check_port("chan_tuser", 5, chan_tuser, when);
    check_port("s_axil_awready", 1, s_axil_awready, when);
    check_port("s_axil_wready", 1, s_axil_wready, when);
    check_port("s_axil_arready", 1, s_axil_arready, when);
    check_port("s_axil_bvalid", 1, s_axil_bvalid, when);
    check_port("s_axil_rvalid", 1, s_axil_rvalid, when);
    check_port("s_axil_bresp", 2, s_axil_bresp, when);
    check_port("s_axil_rresp", 2, s_axil_rresp, when);
    check_port("scan_out", 8, scan_out, when);
  endtask

  // idle input, sampled in the middle of every cycle of both clocks
  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      check_controls("under idle input");
    end
  end

  always @(negedge axi_clk) begin
    if (watching) begin
      check_controls("under idle input");
    end
  end

  // frame bus, which has no reset
  bit frame_bus_checked = 1'b0;

  task automatic check_frame_bus();
    #(FRAME_BUS_CYCLES * CORE_PERIOD_NS);
    if ($isunknown({fb_out_data, fb_out_side})) begin
      failures++;
      $error("four-state: fb_out is X or Z %0d core cycles after fb_in became known (at %0.3f ns)",
        FRAME_BUS_CYCLES, $realtime);
    end
    frame_bus_checked = 1'b1;
  endtask

  // Register read through the AXI-Lite port. Inputs are driven and outputs
  // sampled at the falling edge of axi_clk, so a transfer is taken at the
  // rising edge after valid and ready were both seen high.
  task automatic read_register(input logic [12:0] address, input string name);
    int cycles;
    logic [31:0] data;
    logic [1:0] response;

    @(negedge axi_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycles = 0;
    while (s_axil_arready !== 1'b1 && cycles < READ_CYCLES) begin
      @(negedge axi_clk);
      cycles++;
    end
    if (s_axil_arready !== 1'b1) begin
      failures++;
      $error("four-state: no arready within %0d axi_clk cycles of arvalid (arready %b, at %0.3f ns)",
        READ_CYCLES, s_axil_arready, $realtime);
      s_axil_arvalid = 1'b0;
      return;
    end

    // address taken, then the response
    @(negedge axi_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    cycles = 0;
    while (s_axil_rvalid !== 1'b1 && cycles < READ_CYCLES) begin
      @(negedge axi_clk);
      cycles++;
    end
    if (s_axil_rvalid !== 1'b1) begin
      failures++;
      $error("four-state: no rvalid within %0d axi_clk cycles of the address (rvalid %b, at %0.3f ns)",
        READ_CYCLES, s_axil_rvalid, $realtime);
      s_axil_rready = 1'b0;
      return;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axi_clk);
    s_axil_rready = 1'b0;

    $display("four-state: %s register reads %04h_%04h, rresp %b", name, data[31:16], data[15:0], response);
    if ($isunknown(data) || $isunknown(response)) begin
      failures++;
      $error("four-state: the %s register read returned unknown bits, rdata %b rresp %b", name, data, response);
    end else if (response != 2'b00) begin
      failures++;
      $error("four-state: the %s register read ended with rresp %b, not OKAY", name, response);
    end
  endtask

  function automatic string known(input logic [31:0] value);
    return $isunknown(value) ? "unknown" : "known";
  endfunction

  initial begin
    #(AXI_RESET_NS);
    axi_rst_n = 1'b1;

    // both resets have now been held for their minimum lengths
    #(CORE_RESET_NS - AXI_RESET_NS);
    check_controls("at the end of the minimum core reset");

    // Idle values, then the core reset's release. The ready inputs stay low,
    // so that no handshake can clear an unknown response state.
    scan_in = 8'd0;
    ddc_tvalid = 1'b0;
    ddc_tdata = 16'd0;
    fb_in_data = 128'd0;
    fb_in_side = 16'd0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 13'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 13'd0;
    s_axil_rready = 1'b0;
    core_rst_n = 1'b1;

    fork
      check_frame_bus();
    join_none

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_controls($sformatf("%0d core cycles after reset", SETTLE_CYCLES));

    @(posedge core_clk);
    watching = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    read_register(ID_ADDRESS, "ID");
    read_register(CONTROL_ADDRESS, "CONTROL");

    // summary
    $display("four-state: %0d samples of the control outputs, %0d failures", samples, failures);
    $display("four-state: data outputs chan_tdata %s, s_axil_rdata %s",
      known(chan_tdata), known(s_axil_rdata));
    if (!frame_bus_checked) begin
      failures++;
      $error("four-state: the frame bus was never checked");
    end
    if (failures == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
