module chan_fft_stage #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        valid,
  input  logic        second,
  input  logic        rotate,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic [12:0] out_i,
  output logic [12:0] out_q
);

  logic [DEPTH-1:0][12:0] delay_i;
  logic [DEPTH-1:0][12:0] delay_q;
  logic [12:0] sum_i;
  logic [12:0] sum_q;
  logic [12:0] diff_i;
  logic [12:0] diff_q;

  chan_fft_butterfly u_butterfly (
    .u_i    (delay_i[DEPTH-1]),
    .u_q    (delay_q[DEPTH-1]),
    .w_i    (in_i),
    .w_q    (in_q),
    .rotate (rotate),
    .sum_i  (sum_i),
    .sum_q  (sum_q),
    .diff_i (diff_i),
    .diff_q (diff_q)
  );

  // the first half of each block waits in the delay line, and the second half's differences take its place
  always_ff @(posedge clk) begin
    if (valid) begin
      delay_i[0] <= second ? diff_i : in_i;
      delay_q[0] <= second ? diff_q : in_q;
      for (int k = 1; k < DEPTH; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  // sums leave in the second half, the stored differences in the first
  always_ff @(posedge clk) begin
    out_i <= second ? sum_i : delay_i[DEPTH-1];
    out_q <= second ? sum_q : delay_q[DEPTH-1];
  end

endmodule
