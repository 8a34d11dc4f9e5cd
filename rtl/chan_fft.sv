module chan_fft (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        p_valid,
  input  logic        p_drain,
  input  logic        p_frame_start,
  input  logic [5:0]  p_bin,
  input  logic [11:0] p_branch0_i,
  input  logic [11:0] p_branch0_q,
  input  logic [11:0] p_branch1_i,
  input  logic [11:0] p_branch1_q,

  output logic        x_valid,
  output logic        x_drain,
  output logic        x_frame_start,
  output logic [2:0]  x_beat,
  output logic [5:0]  x_bin,
  output logic [12:0] x_lane0_i,
  output logic [12:0] x_lane0_q,
  output logic [12:0] x_lane1_i,
  output logic [12:0] x_lane1_q
);

  // input beat, which a frame start only realigns so that no control path starts at the port
  logic [2:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 3'd0;
    end else if (p_valid) begin
      beat <= p_frame_start ? 3'd1 : beat + 3'd1;
    end
  end

  // beat valid and tag at each level, the tag being the beat's index in its frame at that stage's output
  localparam int TWIDDLE_LATENCY = 3;
  localparam int STAGE2_LEVEL = 1 + TWIDDLE_LATENCY;
  localparam int STAGE3_LEVEL = STAGE2_LEVEL + 1 + TWIDDLE_LATENCY;
  localparam int LAST_LEVEL = STAGE3_LEVEL + 1;

  // These are packed vectors, because sign-off's RTL reader flattens an unpacked
  // [1:N] array with element N at bit 0 and then pairs valid_at[k] with the
  // wrong register of the netlist.
  logic [LAST_LEVEL:1]      valid_at;
  logic [LAST_LEVEL:1][2:0] tag_at;

  // the stage delays of 4, 2 and 1 beats move the tag back by as many
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_at <= '0;
      tag_at <= '0;
    end else begin
      valid_at <= {valid_at[LAST_LEVEL-1:1], p_valid};
      tag_at[1] <= beat - 3'd4;
      for (int level = 2; level <= LAST_LEVEL; level++) begin
        if (level == STAGE2_LEVEL + 1) begin
          tag_at[level] <= tag_at[level-1] - 3'd2;
        end else if (level == STAGE3_LEVEL + 1) begin
          tag_at[level] <= tag_at[level-1] - 3'd1;
        end else begin
          tag_at[level] <= tag_at[level-1];
        end
      end
    end
  end

  // frame sideband, from the last pair one level down
  logic       pair_drain;
  logic [5:0] pair_bin;
  logic       frame_drain_n;
  logic [5:0] frame_bin;

  always_ff @(posedge clk) begin
    pair_drain <= p_drain;
    pair_bin <= p_bin;
  end

  // the frame registers load 2 edges after the last pair is taken and hold until the first beat
  // leaves 10 edges after it, the earliest edge at which the next frame can load them
  // the beats that close no frame after a reset count as drain
  // Both drain flags are held active low, so that they reset to zero. The kit
  // has no plain flop with a set, and a flag that resets to one is otherwise
  // stored inverted, with an inverter ahead of the flop and one behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_drain_n <= 1'b0;
    end else if (valid_at[1] && tag_at[1] == 3'd3) begin
      frame_drain_n <= ~pair_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[1] && tag_at[1] == 3'd3) begin
      frame_bin <= pair_bin;
    end
  end

  // stages 1 to 3 are a delay feedback pipeline in each lane, lane 0 holding the even points
  // and lane 1 the odd ones in natural order, and stage 4 combines the lanes

  // stage 1, span 8, partner 4 beats later
  logic [12:0] stage1_lane0_i;
  logic [12:0] stage1_lane0_q;
  logic [12:0] stage1_lane1_i;
  logic [12:0] stage1_lane1_q;

  chan_fft_stage #(.DEPTH(4)) u_stage1_lane0 (
    .clk    (clk),
    .valid  (p_valid),
    .second (beat[2]),
    .rotate (beat[1]),
    .in_i   ({p_branch0_i[11], p_branch0_i}),
    .in_q   ({p_branch0_q[11], p_branch0_q}),
    .out_i  (stage1_lane0_i),
    .out_q  (stage1_lane0_q)
  );

  chan_fft_stage #(.DEPTH(4)) u_stage1_lane1 (
    .clk    (clk),
    .valid  (p_valid),
    .second (beat[2]),
    .rotate (beat[1]),
    .in_i   ({p_branch1_i[11], p_branch1_i}),
    .in_q   ({p_branch1_q[11], p_branch1_q}),
    .out_i  (stage1_lane1_i),
    .out_q  (stage1_lane1_q)
  );

  // stage 1 twiddles on the differences, e = 2 (tag mod 4) + lane
  logic [12:0] twiddle1_lane0_i;
  logic [12:0] twiddle1_lane0_q;
  logic [12:0] twiddle1_lane1_i;
  logic [12:0] twiddle1_lane1_q;

  chan_fft_twiddle_diagonal u_twiddle1_lane0 (
    .clk    (clk),
    .active (tag_at[1][2] & tag_at[1][0]),
    .in_i   (stage1_lane0_i),
    .in_q   (stage1_lane0_q),
    .out_i  (twiddle1_lane0_i),
    .out_q  (twiddle1_lane0_q)
  );

  chan_fft_twiddle_odd u_twiddle1_lane1 (
    .clk    (clk),
    .active (tag_at[1][2]),
    .third  (tag_at[1][0]),
    .in_i   (stage1_lane1_i),
    .in_q   (stage1_lane1_q),
    .out_i  (twiddle1_lane1_i),
    .out_q  (twiddle1_lane1_q)
  );

  // stage 2, span 4, partner 2 beats later
  logic [12:0] stage2_lane0_i;
  logic [12:0] stage2_lane0_q;
  logic [12:0] stage2_lane1_i;
  logic [12:0] stage2_lane1_q;

  chan_fft_stage #(.DEPTH(2)) u_stage2_lane0 (
    .clk    (clk),
    .valid  (valid_at[STAGE2_LEVEL]),
    .second (tag_at[STAGE2_LEVEL][1]),
    .rotate (tag_at[STAGE2_LEVEL][0]),
    .in_i   (twiddle1_lane0_i),
    .in_q   (twiddle1_lane0_q),
    .out_i  (stage2_lane0_i),
    .out_q  (stage2_lane0_q)
  );

  chan_fft_stage #(.DEPTH(2)) u_stage2_lane1 (
    .clk    (clk),
    .valid  (valid_at[STAGE2_LEVEL]),
    .second (tag_at[STAGE2_LEVEL][1]),
    .rotate (tag_at[STAGE2_LEVEL][0]),
    .in_i   (twiddle1_lane1_i),
    .in_q   (twiddle1_lane1_q),
    .out_i  (stage2_lane1_i),
    .out_q  (stage2_lane1_q)
  );

  // stage 2 twiddles, e = 0 or 4 in lane 0, which the butterfly covers, and 2 or 6 in lane 1
  logic [12:0] twiddle2_lane1_i;
  logic [12:0] twiddle2_lane1_q;
  logic [TWIDDLE_LATENCY-1:0][12:0] align_lane0_i;
  logic [TWIDDLE_LATENCY-1:0][12:0] align_lane0_q;

  chan_fft_twiddle_diagonal u_twiddle2_lane1 (
    .clk    (clk),
    .active (tag_at[STAGE2_LEVEL+1][1]),
    .in_i   (stage2_lane1_i),
    .in_q   (stage2_lane1_q),
    .out_i  (twiddle2_lane1_i),
    .out_q  (twiddle2_lane1_q)
  );

  always_ff @(posedge clk) begin
    align_lane0_i[0] <= stage2_lane0_i;
    align_lane0_q[0] <= stage2_lane0_q;
    for (int k = 1; k < TWIDDLE_LATENCY; k++) begin
      align_lane0_i[k] <= align_lane0_i[k-1];
      align_lane0_q[k] <= align_lane0_q[k-1];
    end
  end

  // stage 3, span 2, partner on the next beat, lane 1 differences times -j
  logic [12:0] stage3_lane0_i;
  logic [12:0] stage3_lane0_q;
  logic [12:0] stage3_lane1_i;
  logic [12:0] stage3_lane1_q;

  chan_fft_stage #(.DEPTH(1)) u_stage3_lane0 (
    .clk    (clk),
    .valid  (valid_at[STAGE3_LEVEL]),
    .second (tag_at[STAGE3_LEVEL][0]),
    .rotate (1'b0),
    .in_i   (align_lane0_i[TWIDDLE_LATENCY-1]),
    .in_q   (align_lane0_q[TWIDDLE_LATENCY-1]),
    .out_i  (stage3_lane0_i),
    .out_q  (stage3_lane0_q)
  );

  chan_fft_stage #(.DEPTH(1)) u_stage3_lane1 (
    .clk    (clk),
    .valid  (valid_at[STAGE3_LEVEL]),
    .second (tag_at[STAGE3_LEVEL][0]),
    .rotate (1'b1),
    .in_i   (twiddle2_lane1_i),
    .in_q   (twiddle2_lane1_q),
    .out_i  (stage3_lane1_i),
    .out_q  (stage3_lane1_q)
  );

  // stage 4, span 1, across the lanes
  logic [12:0] stage4_sum_i;
  logic [12:0] stage4_sum_q;
  logic [12:0] stage4_diff_i;
  logic [12:0] stage4_diff_q;

  chan_fft_butterfly u_stage4 (
    .u_i    (stage3_lane0_i),
    .u_q    (stage3_lane0_q),
    .w_i    (stage3_lane1_i),
    .w_q    (stage3_lane1_q),
    .rotate (1'b0),
    .sum_i  (stage4_sum_i),
    .sum_q  (stage4_sum_q),
    .diff_i (stage4_diff_i),
    .diff_q (stage4_diff_q)
  );

  // output beat, with the sideband of its frame from beat 0 on
  logic x_drain_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_frame_start <= 1'b0;
      x_beat <= 3'd0;
      x_drain_n <= 1'b0;
    end else begin
      x_valid <= valid_at[LAST_LEVEL];
      x_frame_start <= valid_at[LAST_LEVEL] && tag_at[LAST_LEVEL] == 3'd0;
      x_beat <= tag_at[LAST_LEVEL];
      if (valid_at[LAST_LEVEL] && tag_at[LAST_LEVEL] == 3'd0) begin
        x_drain_n <= frame_drain_n;
      end
    end
  end

  assign x_drain = ~x_drain_n;

  always_ff @(posedge clk) begin
    if (valid_at[LAST_LEVEL] && tag_at[LAST_LEVEL] == 3'd0) begin
      x_bin <= frame_bin;
    end
    x_lane0_i <= stage4_sum_i;
    x_lane0_q <= stage4_sum_q;
    x_lane1_i <= stage4_diff_i;
    x_lane1_q <= stage4_diff_q;
  end

endmodule
