module chan_fft_twiddle_diagonal (
  input  logic        clk,
  input  logic        active,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic [12:0] out_i,
  output logic [12:0] out_q
);

  // W(2) = 1447 - 1447j, the butterfly having taken the factor -j of W(6)
  localparam logic signed [23:0] DIAGONAL = 24'sd1447;

  logic signed [13:0] x_i;
  logic signed [13:0] x_q;
  logic signed [13:0] operand_i;
  logic signed [13:0] operand_q;
  logic               pass;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic [13:0]        upper_i;
  logic [13:0]        upper_q;
  logic               sticky_i;
  logic               sticky_q;
  logic [12:0]        rounded_i;
  logic [12:0]        rounded_q;

  assign x_i = 14'(signed'(in_i));
  assign x_q = 14'(signed'(in_q));

  // (xi + xq) and (xq - xi) share the one coefficient
  always_ff @(posedge clk) begin
    operand_i <= active ? x_i + x_q : x_i;
    operand_q <= active ? x_q - x_i : x_q;
    pass <= ~active;
  end

  // a beat that passes takes the same rounding at 2^11, which leaves it exact
  assign product_i = pass ? 24'(operand_i) <<< 11 : DIAGONAL * 24'(operand_i);
  assign product_q = pass ? 24'(operand_q) <<< 11 : DIAGONAL * 24'(operand_q);

  // the bits below the half fold into a sticky bit
  always_ff @(posedge clk) begin
    upper_i <= product_i[23:10];
    upper_q <= product_q[23:10];
    sticky_i <= |product_i[9:0];
    sticky_q <= |product_q[9:0];
  end

  // divide by 2^11, ties to even
  assign rounded_i = upper_i[13:1] + {12'd0, upper_i[0] & (sticky_i | upper_i[1])};
  assign rounded_q = upper_q[13:1] + {12'd0, upper_q[0] & (sticky_q | upper_q[1])};

  always_ff @(posedge clk) begin
    out_i <= rounded_i;
    out_q <= rounded_q;
  end

endmodule
