module chan_model
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        run,
  input  logic [47:0] seg_delay,
  input  logic [47:0] seg_drate,
  input  logic [47:0] seg_daccel,
  input  logic [47:0] seg_phase,
  input  logic [47:0] seg_prate,
  input  logic [47:0] seg_paccel,
  input  logic [47:0] seg_count,
  input  logic        seg_armed,
  output logic [1:0]  state,
  output logic        swap,
  output logic        swap_late,
  output logic [47:0] live_count,
  output logic [47:0] live_delay,
  output logic [47:0] live_phase,
  output logic        m_valid,
  output logic        m_real,
  output logic [15:0] m_data,
  output logic [11:0] m_count,
  output logic [12:0] m_since,
  output logic [11:0] m_int_delay,
  output logic [5:0]  m_bin,
  output logic [9:0]  m_phase0,
  output logic [9:0]  m_phase1,
  output logic        m_frame_start,
  output logic        m_run_start
);

  localparam int DRAIN_WIDTH = $clog2(8 * DRAIN_FRAMES + 7 + DRAIN_WAIT + 1);
  localparam logic [DRAIN_WIDTH-1:0] DRAIN_LOAD = DRAIN_WIDTH'(8 * DRAIN_FRAMES + DRAIN_WAIT);
  localparam logic [DRAIN_WIDTH-1:0] DRAIN_IDLE = DRAIN_WIDTH'(DRAIN_WAIT);

  logic        running;
  logic        waiting;
  logic        draining;
  logic        accept;
  logic        start;
  logic        stop;
  logic        swap_now;
  logic [1:0]  state_next;

  // sample count
  logic [47:0] count;
  logic [47:0] count_next;
  logic        at_frame;
  logic        frame_next;

  assign count_next = in_valid ? count + 48'd2 : count;
  assign at_frame = count[3:1] == 3'd0;
  assign frame_next = count_next[3:1] == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 48'd0;
    end else begin
      count <= count_next;
    end
  end

  // swap decision for the next pair
  logic [47:0] frame_count;
  logic        armed_seen;
  logic        count_reached;
  logic        count_equal;
  logic        swap_blocked;
  logic        blocked_next;
  logic        swap_select;
  logic        swap_behind;

  assign frame_count = {count[47:4] + {43'd0, !at_frame}, 4'd0};
  assign blocked_next = swap_now | (swap_blocked & armed_seen);

  // the compare sees the count two cycles early, which still rounds up to the
  // same frame start because the count moves at most four samples meanwhile.
  // a swap blocks further swaps until seg_armed is seen low, since the register
  // file clears the arm a few cycles after the swap pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_seen <= 1'b0;
      count_reached <= 1'b0;
      count_equal <= 1'b0;
      swap_blocked <= 1'b0;
      swap_select <= 1'b0;
      swap_behind <= 1'b0;
    end else begin
      armed_seen <= seg_armed;
      count_reached <= frame_count >= seg_count;
      count_equal <= frame_count == seg_count;
      swap_blocked <= blocked_next;
      swap_select <= frame_next & armed_seen & count_reached & !blocked_next;
      swap_behind <= !count_equal;
    end
  end

  // run states
  logic [DRAIN_WIDTH-1:0] drain_left;
  logic [2:0]             frame_missing;
  logic                   drain_emit;
  logic                   drain_frame_start;
  logic                   drain_done;

  assign running = state == STATE_RUNNING;
  assign waiting = state == STATE_WAIT_START;
  assign draining = state == STATE_DRAINING;
  assign accept = in_valid & (running | (waiting & run & swap_select));
  assign start = accept & waiting;
  assign stop = running & !run;
  assign swap_now = accept & swap_select;

  always_comb begin
    state_next = state;
    case (state)
      STATE_HELD: begin
        if (run) begin
          state_next = STATE_WAIT_START;
        end
      end
      STATE_WAIT_START: begin
        if (!run) begin
          state_next = STATE_HELD;
        end else if (start) begin
          state_next = STATE_RUNNING;
        end
      end
      STATE_RUNNING: begin
        if (!run) begin
          state_next = STATE_DRAINING;
        end
      end
      STATE_DRAINING: begin
        if (drain_done) begin
          state_next = run ? STATE_WAIT_START : STATE_HELD;
        end
      end
    endcase
  end

  // drain_left counts the zero pairs and the idle cycles behind them in one
  // word, so a drain frame starts where the pairs left are a multiple of eight
  assign frame_missing = 3'd0 - count_next[3:1];
  assign drain_emit = draining & (drain_left > DRAIN_IDLE);
  assign drain_frame_start = drain_left[2:0] == DRAIN_IDLE[2:0];
  assign drain_done = drain_left <= DRAIN_WIDTH'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left <= '0;
    end else if (stop) begin
      drain_left <= DRAIN_LOAD + DRAIN_WIDTH'(frame_missing);
    end else if (draining & (drain_left != '0)) begin
      drain_left <= drain_left - DRAIN_WIDTH'(1);
    end
  end

  // samples since the run start, saturating
  logic [12:0] since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
    end else if (start) begin
      since <= 13'd2;
    end else if (accept & !since[12]) begin
      since <= since + 13'd2;
    end
  end

  // model loop
  logic [91:0] d;
  logic [71:0] d1;
  logic [47:0] d2;
  logic [79:0] p;
  logic [71:0] p1;
  logic [47:0] p2;

  logic [91:0] d_pair;
  logic [71:0] d1_pair;
  logic [47:0] d2_pair;
  logic [79:0] p_pair;
  logic [71:0] p1_pair;
  logic [47:0] p2_pair;

  assign d_pair = swap_select ? {seg_delay, 44'd0} : d;
  assign d1_pair = swap_select ? {seg_drate, 24'd0} : d1;
  assign d2_pair = swap_select ? seg_daccel : d2;
  assign p_pair = swap_select ? {seg_phase, 32'd0} : p;
  assign p1_pair = swap_select ? {seg_prate, 24'd0} : p1;
  assign p2_pair = swap_select ? seg_paccel : p2;

  // delay step
  logic [91:0] d_rate;
  logic [91:0] d_accel;
  logic [91:0] d_save;
  logic [91:0] d_carry;
  logic [91:0] d_step;
  logic [71:0] d1_step;

  assign d_rate = {{19{d1_pair[71]}}, d1_pair, 1'b0};
  assign d_accel = {{44{d2_pair[47]}}, d2_pair};
  assign d_save = d_pair ^ d_rate ^ d_accel;
  assign d_carry = {(d_pair[90:0] & d_rate[90:0]) |
                    (d_pair[90:0] & d_accel[90:0]) |
                    (d_rate[90:0] & d_accel[90:0]), 1'b0};
  assign d_step = d_save + d_carry;
  assign d1_step = d1_pair + {{23{d2_pair[47]}}, d2_pair, 1'b0};

  // phase step
  logic [79:0] p_rate;
  logic [79:0] p_accel;
  logic [79:0] p_save;
  logic [79:0] p_carry;
  logic [79:0] p_step;
  logic [71:0] p1_step;

  assign p_rate = {{7{p1_pair[71]}}, p1_pair, 1'b0};
  assign p_accel = {{32{p2_pair[47]}}, p2_pair};
  assign p_save = p_pair ^ p_rate ^ p_accel;
  assign p_carry = {(p_pair[78:0] & p_rate[78:0]) |
                    (p_pair[78:0] & p_accel[78:0]) |
                    (p_rate[78:0] & p_accel[78:0]), 1'b0};
  assign p_step = p_save + p_carry;
  assign p1_step = p1_pair + {{23{p2_pair[47]}}, p2_pair, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
      d1 <= '0;
      d2 <= '0;
      p <= '0;
      p1 <= '0;
      p2 <= '0;
    end else if (accept) begin
      d <= d_step;
      d1 <= d1_step;
      d2 <= d2_pair;
      p <= p_step;
      p1 <= p1_step;
      p2 <= p2_pair;
    end
  end

  assign live_count = count;
  // a pair about to swap shows the new segment, as the snapshot gives D(n) and P(n)
  assign live_delay = swap_select ? seg_delay : d[91:44];
  assign live_phase = swap_select ? seg_phase : p[79:32];

  // pair outputs
  logic [9:0] phase_odd;

  assign phase_odd = 10'((p_pair + {{8{p1_pair[71]}}, p1_pair}) >> 70);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HELD;
      swap <= 1'b0;
      swap_late <= 1'b0;
      m_valid <= 1'b0;
      m_real <= 1'b0;
    end else begin
      state <= state_next;
      swap <= swap_now;
      swap_late <= swap_now & swap_behind;
      m_valid <= accept | drain_emit;
      m_real <= accept;
    end
  end

  always_ff @(posedge clk) begin
    m_data <= in_data;
    m_count <= count[11:0];
    m_since <= waiting ? 13'd0 : since;
    m_phase0 <= p_pair[79:70];
    m_phase1 <= phase_odd;
    m_frame_start <= accept ? at_frame : drain_frame_start;
    m_run_start <= start;
    if (accept & at_frame) begin
      m_int_delay <= d_pair[91:80];
      m_bin <= d_pair[79:74];
    end
  end

endmodule
