module chan_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ddc_tvalid,
  input  logic [15:0] ddc_tdata,
  output logic        in_valid,
  output logic [15:0] in_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ddc_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ddc_tdata;
  end

endmodule
