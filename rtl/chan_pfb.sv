module chan_pfb
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        r_valid,
  input  logic        r_drain,
  input  logic        r_frame_start,
  input  logic        r_run_start,
  input  logic [5:0]  r_bin,
  input  logic [7:0]  r_lane0_i,
  input  logic [7:0]  r_lane0_q,
  input  logic [7:0]  r_lane1_i,
  input  logic [7:0]  r_lane1_q,
  input  logic        coef_we,
  input  logic [6:0]  coef_addr,
  input  logic [7:0]  coef_wdata,
  output logic [7:0]  coef_rdata,
  output logic        p_valid,
  output logic        p_drain,
  output logic        p_frame_start,
  output logic [5:0]  p_bin,
  output logic [11:0] p_branch0_i,
  output logic [11:0] p_branch0_q,
  output logic [11:0] p_branch1_i,
  output logic [11:0] p_branch1_q
);

  // pairs held, the current one and TAPS - 1 frames of eight pairs
  localparam int DEPTH = 8 * (TAPS - 1) + 1;
  localparam int FRAME_BITS = $clog2(TAPS);
  localparam logic [FRAME_BITS-1:0] FRAMES_FULL = FRAME_BITS'(TAPS - 1);

  // coefficient bank
  logic       coef_clk;
  logic [7:0] coef [COEFS];

  chan_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_we),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COEFS; i++) begin
        coef[i] <= 8'd0;
      end
    end else begin
      for (int i = 0; i < COEFS; i++) begin
        if (coef_addr == 7'(i)) begin
          coef[i] <= coef_wdata;
        end
      end
    end
  end

  always_comb begin
    coef_rdata = 8'd0;
    for (int i = 0; i < COEFS; i++) begin
      if (coef_addr == 7'(i)) begin
        coef_rdata = coef[i];
      end
    end
  end

  // pair position and frames since the run start
  logic [2:0]            pair_count;
  logic [2:0]            pair;
  logic [FRAME_BITS-1:0] frames_count;
  logic [FRAME_BITS-1:0] frames;

  assign pair = r_frame_start ? 3'd0 : pair_count;

  always_comb begin
    frames = frames_count;
    if (r_run_start) begin
      frames = '0;
    end else if (r_frame_start && frames_count != FRAMES_FULL) begin
      frames = frames_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 3'd0;
      frames_count <= '0;
    end else if (r_valid) begin
      pair_count <= pair + 3'd1;
      frames_count <= frames;
    end
  end

  // coefficients of the pair's two branches
  // Taps that reach back before the run start get a zero coefficient, so the
  // history needs no clear at a run start.
  logic [7:0] select [2][TAPS];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        select[lane][t] = 8'd0;
        for (int j = 0; j < 8; j++) begin
          if (pair == 3'(j) && FRAME_BITS'(t) <= frames) begin
            select[lane][t] = coef[16 * t + 2 * j + lane];
          end
        end
      end
    end
  end

  // operand stage
  // The history is reset only so that no unknown value reaches the sums in
  // four-state simulation, since a zero coefficient does not mask it there.
  logic        operand_valid;
  logic        operand_drain;
  logic        operand_frame_start;
  logic [5:0]  operand_bin;
  logic [31:0] history [DEPTH];
  logic [7:0]  tap_coef [2][TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_drain <= 1'b0;
      operand_frame_start <= 1'b0;
      for (int p = 0; p < DEPTH; p++) begin
        history[p] <= 32'd0;
      end
    end else begin
      operand_valid <= r_valid;
      if (r_valid) begin
        operand_drain <= r_drain;
        operand_frame_start <= r_frame_start;
        history[0] <= {r_lane1_q, r_lane1_i, r_lane0_q, r_lane0_i};
        for (int p = 1; p < DEPTH; p++) begin
          history[p] <= history[p-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      operand_bin <= r_bin;
      tap_coef <= select;
    end
  end

  // multiply and sum
  logic signed [15:0] product [2][2][TAPS];
  logic signed [17:0] sum [2][2];
  logic               acc_valid;
  logic               acc_drain;
  logic               acc_frame_start;
  logic [5:0]         acc_bin;
  logic signed [17:0] acc [2][2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 2; part++) begin
        sum[lane][part] = 18'sd0;
        for (int t = 0; t < TAPS; t++) begin
          product[lane][part][t] = $signed(tap_coef[lane][t]) * $signed(history[8 * t][16 * lane + 8 * part +: 8]);
          sum[lane][part] = sum[lane][part] + 18'(product[lane][part][t]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_drain <= 1'b0;
      acc_frame_start <= 1'b0;
    end else begin
      acc_valid <= operand_valid;
      if (operand_valid) begin
        acc_drain <= operand_drain;
        acc_frame_start <= operand_frame_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      acc_bin <= operand_bin;
      acc <= sum;
    end
  end

  // rne(acc / 2^6)
  function automatic logic [11:0] round_branch(input logic [17:0] value);
    logic round_up;
    round_up = value[5] & (value[4:0] != 5'd0 || value[6]);
    return value[17:6] + {11'd0, round_up};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_drain <= 1'b0;
      p_frame_start <= 1'b0;
    end else begin
      p_valid <= acc_valid;
      if (acc_valid) begin
        p_drain <= acc_drain;
        p_frame_start <= acc_frame_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      p_bin <= acc_bin;
      p_branch0_i <= round_branch(acc[0][0]);
      p_branch0_q <= round_branch(acc[0][1]);
      p_branch1_i <= round_branch(acc[1][0]);
      p_branch1_q <= round_branch(acc[1][1]);
    end
  end

endmodule
