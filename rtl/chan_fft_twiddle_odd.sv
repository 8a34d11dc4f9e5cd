module chan_fft_twiddle_odd (
  input  logic        clk,
  input  logic        active,
  input  logic        third,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic [12:0] out_i,
  output logic [12:0] out_q
);

  // W(1) = 1891 - 783j and W(3) = 783 - 1891j, the butterfly having taken the factor -j of W(5) and W(7)
  localparam logic signed [23:0] NEAR = 24'sd1891;
  localparam logic signed [23:0] FAR = 24'sd783;

  logic signed [12:0] operand_a;
  logic signed [12:0] operand_b;
  logic               pass;
  logic               negate_next;
  logic               negate;
  logic signed [23:0] a;
  logic signed [23:0] b;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic [13:0]        upper_i;
  logic [13:0]        upper_q;
  logic               sticky_i;
  logic               sticky_q;
  logic               negate_late;
  logic [12:0]        rounded_i;
  logic [12:0]        rounded_q;

  assign negate_next = active & third;

  // W(3) reuses the W(1) products with xi and xq swapped and negates the imaginary part after rounding
  always_ff @(posedge clk) begin
    operand_a <= negate_next ? in_q : in_i;
    operand_b <= negate_next ? in_i : in_q;
    pass <= ~active;
    negate <= negate_next;
  end

  // a beat that passes takes the same rounding at 2^11, which leaves it exact
  assign a = 24'(operand_a);
  assign b = 24'(operand_b);
  assign product_i = pass ? a <<< 11 : NEAR * a + FAR * b;
  assign product_q = pass ? b <<< 11 : NEAR * b - FAR * a;

  // the bits below the half fold into a sticky bit
  always_ff @(posedge clk) begin
    upper_i <= product_i[23:10];
    upper_q <= product_q[23:10];
    sticky_i <= |product_i[9:0];
    sticky_q <= |product_q[9:0];
    negate_late <= negate;
  end

  // divide by 2^11, ties to even
  assign rounded_i = upper_i[13:1] + {12'd0, upper_i[0] & (sticky_i | upper_i[1])};
  assign rounded_q = upper_q[13:1] + {12'd0, upper_q[0] & (sticky_q | upper_q[1])};

  always_ff @(posedge clk) begin
    out_i <= rounded_i;
    out_q <= negate_late ? 13'd0 - rounded_q : rounded_q;
  end

endmodule
