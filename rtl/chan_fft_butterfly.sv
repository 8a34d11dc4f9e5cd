module chan_fft_butterfly (
  input  logic [12:0] u_i,
  input  logic [12:0] u_q,
  input  logic [12:0] w_i,
  input  logic [12:0] w_q,
  input  logic        rotate,
  output logic [12:0] sum_i,
  output logic [12:0] sum_q,
  output logic [12:0] diff_i,
  output logic [12:0] diff_q
);

  logic [12:0] minuend_i;
  logic [12:0] minuend_q;
  logic [12:0] subtrahend_i;
  logic [12:0] subtrahend_q;
  logic [13:0] total_i;
  logic [13:0] total_q;
  logic [13:0] delta_i;
  logic [13:0] delta_q;

  // the difference times -j is (u_q - w_q) + j (w_i - u_i)
  assign minuend_i = rotate ? u_q : u_i;
  assign subtrahend_i = rotate ? w_q : w_i;
  assign minuend_q = rotate ? w_i : u_q;
  assign subtrahend_q = rotate ? u_i : w_q;

  // full-width sum and difference
  assign total_i = {u_i[12], u_i} + {w_i[12], w_i};
  assign total_q = {u_q[12], u_q} + {w_q[12], w_q};
  assign delta_i = {minuend_i[12], minuend_i} - {subtrahend_i[12], subtrahend_i};
  assign delta_q = {minuend_q[12], minuend_q} - {subtrahend_q[12], subtrahend_q};

  // halve, ties to even
  assign sum_i = total_i[13:1] + {12'd0, total_i[1] & total_i[0]};
  assign sum_q = total_q[13:1] + {12'd0, total_q[1] & total_q[0]};
  assign diff_i = delta_i[13:1] + {12'd0, delta_i[1] & delta_i[0]};
  assign diff_q = delta_q[13:1] + {12'd0, delta_q[1] & delta_q[0]};

endmodule
