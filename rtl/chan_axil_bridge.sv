module chan_axil_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [12:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        req,
  output logic        req_write,
  output logic [12:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  // core reset and acknowledge into axi_clk
  logic core_ready;
  logic ack_seen;

  // core_rst_n is at least five axi_clk periods long, so req has fallen
  // before the core side's own synchronizers release.
  chan_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // reset to high, so that after an axi reset no transfer is taken until
  // the core's acknowledge of a cut transfer has been seen low
  chan_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // handshake state
  logic write_accept_q;
  logic read_accept_q;
  logic req_q;
  logic bvalid_q;
  logic rvalid_q;
  logic resp_err_q;
  logic [31:0] rdata_q;

  logic idle;
  logic port_open;
  logic take_write;
  logic take_read;
  logic accepted;
  logic respond;
  logic respond_write;

  assign idle = !(write_accept_q | read_accept_q | req_q | bvalid_q | rvalid_q);
  assign port_open = idle & core_ready & !ack_seen;
  assign take_write = port_open & s_axil_awvalid & s_axil_wvalid;
  assign take_read = port_open & s_axil_arvalid & !(s_axil_awvalid & s_axil_wvalid);
  assign accepted = write_accept_q | read_accept_q;

  // a transfer seen together with the core in reset ends with SLVERR
  assign respond = (accepted & !core_ready) | (req_q & (ack_seen | !core_ready));
  assign respond_write = accepted ? write_accept_q : req_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept_q <= 1'b0;
      read_accept_q <= 1'b0;
      req_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_err_q <= 1'b0;
    end else begin
      write_accept_q <= take_write;
      read_accept_q <= take_read;
      req_q <= core_ready & (accepted | (req_q & !ack_seen));
      bvalid_q <= (respond & respond_write) | (bvalid_q & !s_axil_bready);
      rvalid_q <= (respond & !respond_write) | (rvalid_q & !s_axil_rready);
      if (respond) begin
        resp_err_q <= rsp_err | !core_ready;
      end
    end
  end

  // held transfer, loaded only while req is low
  logic request_clk;
  logic write_data_clk;
  logic response_clk;

  chan_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  chan_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_accept_q),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  chan_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= write_accept_q;
    req_addr <= write_accept_q ? s_axil_awaddr[12:2] : s_axil_araddr[12:2];
  end

  always_ff @(posedge write_data_clk) begin
    req_wdata <= s_axil_wdata;
    req_wstrb <= s_axil_wstrb;
  end

  always_ff @(posedge response_clk) begin
    rdata_q <= core_ready ? rsp_rdata : 32'd0;
  end

  assign req = req_q;

  assign s_axil_awready = write_accept_q;
  assign s_axil_wready = write_accept_q;
  assign s_axil_arready = read_accept_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = {resp_err_q, 1'b0};
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = {resp_err_q, 1'b0};

endmodule
