module chan_frame_bus (
  input  logic         clk,
  input  logic [127:0] fb_in_data,
  input  logic [15:0]  fb_in_side,
  output logic [127:0] fb_out_data,
  output logic [15:0]  fb_out_side
);

  logic [127:0] stage1_data_q;
  logic [15:0]  stage1_side_q;
  logic [127:0] stage2_data_q;
  logic [15:0]  stage2_side_q;

  // no reset, so a channelizer reset never cuts the formatter's traffic
  always_ff @(posedge clk) begin
    stage1_data_q <= fb_in_data;
    stage1_side_q <= fb_in_side;
    stage2_data_q <= stage1_data_q;
    stage2_side_q <= stage1_side_q;
  end

  assign fb_out_data = stage2_data_q;
  assign fb_out_side = stage2_side_q;

endmodule
