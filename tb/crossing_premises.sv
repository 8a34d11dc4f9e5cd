// held request, in axi_clk
module crossing_request_premise (
  input logic        clk,
  input logic        rst_n,
  input logic        req,
  input logic        ack,
  input logic        req_write,
  input logic [12:2] req_addr,
  input logic [31:0] req_wdata,
  input logic [3:0]  req_wstrb
);

  logic [47:0] request;
  logic [47:0] last_request;
  bit last_held = 1'b0;
  bit reset_seen = 1'b0;

  assign request = {req_write, req_addr, req_wdata, req_wstrb};

  // Values are read before the edge updates them. A change at an edge is
  // allowed only if req and ack were both low before it, so the load on the
  // edge that raises req passes. An unknown req or ack counts as high.
  always @(posedge clk) begin
    if (reset_seen && last_held && request !== last_request)
      $error("crossing premise: %m: request registers changed from %h to %h while req or ack was high",
             last_request, request);
    if (rst_n === 1'b0) reset_seen = 1'b1;
    last_held = req !== 1'b0 || ack !== 1'b0;
    last_request = request;
  end

endmodule

// held response, in core_clk
module crossing_response_premise (
  input logic        clk,
  input logic        rst_n,
  input logic        request,
  input logic        ack,
  input logic [31:0] rsp_rdata,
  input logic        rsp_err
);

  logic [32:0] response;
  logic [32:0] last_response;
  bit last_held = 1'b0;
  bit reset_seen = 1'b0;

  assign response = {rsp_err, rsp_rdata};

  // A change at an edge is allowed only if the synchronized request was high
  // and ack low before it, so the load on the edge that raises ack passes.
  always @(posedge clk) begin
    if (reset_seen && last_held && response !== last_response)
      $error("crossing premise: %m: response registers changed from %h to %h while ack was high or no request was pending",
             last_response, response);
    if (rst_n === 1'b0) reset_seen = 1'b1;
    last_held = !(request === 1'b1 && ack === 1'b0);
    last_response = response;
  end

endmodule

// The checks bind into the bridge and the register file. The sign-off bench
// may not reach inside the design, so make premises adds this file to the
// bench on the RTL. A netlist or a flattened design has neither module, and a
// bind to a missing module is dropped there without a word.
bind chan_axil_bridge crossing_request_premise u_request_premise (
  .clk       (clk),
  .rst_n     (rst_n),
  .req       (req_q),
  .ack       (ack),
  .req_write (req_write),
  .req_addr  (req_addr),
  .req_wdata (req_wdata),
  .req_wstrb (req_wstrb)
);

bind chan_regs crossing_response_premise u_response_premise (
  .clk       (clk),
  .rst_n     (rst_n),
  .request   (request),
  .ack       (ack_q),
  .rsp_rdata (rsp_rdata_q),
  .rsp_err   (rsp_err_q)
);
