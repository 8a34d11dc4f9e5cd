module chan_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        f_valid,
  input  logic        f_frame_start,
  input  logic [3:0]  f_channel,
  input  logic [31:0] f_data,
  output logic        chan_tvalid,
  output logic [31:0] chan_tdata,
  output logic [4:0]  chan_tuser
);

  // A synchronous reset keeps every change of the chan ports on a rising
  // edge, so the formatter never samples a half-cleared beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_tvalid <= 1'b0;
      chan_tdata <= 32'd0;
      chan_tuser <= 5'd0;
    end else begin
      chan_tvalid <= f_valid;
      chan_tdata <= f_data;
      chan_tuser <= {f_frame_start, f_channel};
    end
  end

endmodule
