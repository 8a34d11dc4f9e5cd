module chan_delay_buffer
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_valid,
  input  logic        m_real,
  input  logic [15:0] m_data,
  input  logic [11:0] m_count,
  input  logic [12:0] m_since,
  input  logic [11:0] m_int_delay,
  input  logic [5:0]  m_bin,
  input  logic [9:0]  m_phase0,
  input  logic [9:0]  m_phase1,
  input  logic        m_frame_start,
  input  logic        m_run_start,
  output logic        d_valid,
  output logic        d_drain,
  output logic        d_frame_start,
  output logic        d_run_start,
  output logic [5:0]  d_bin,
  output logic [9:0]  d_phase0,
  output logic [9:0]  d_phase1,
  output logic [7:0]  d_sample0,
  output logic [7:0]  d_sample1,
  output logic        clamp
);

  typedef struct packed {
    logic       drain;
    logic       frame_start;
    logic       run_start;
    logic [5:0] bin;
    logic [9:0] phase0;
    logic [9:0] phase1;
    logic       bank;
    logic [1:0] offset;
    logic       zero0;
    logic       zero1;
  } sideband_t;

  // read position of the pair
  logic        delay_low;
  logic        delay_high;
  logic [11:0] read_delay;
  logic [11:0] read_position;
  logic        unwritten0;
  logic        unwritten1;
  sideband_t   pair_side;

  assign delay_low = m_int_delay < DELAY_MIN;
  assign delay_high = m_int_delay > DELAY_MAX;
  assign read_delay = delay_low ? DELAY_MIN : (delay_high ? DELAY_MAX : m_int_delay);
  assign read_position = m_count - read_delay;
  assign unwritten0 = m_since < {1'b0, read_delay};
  assign unwritten1 = (m_since + 13'd1) < {1'b0, read_delay};

  assign pair_side.drain = !m_real;
  assign pair_side.frame_start = m_frame_start;
  assign pair_side.run_start = m_run_start;
  assign pair_side.bin = m_bin;
  assign pair_side.phase0 = m_phase0;
  assign pair_side.phase1 = m_phase1;
  assign pair_side.bank = read_position[2];
  assign pair_side.offset = read_position[1:0];
  assign pair_side.zero0 = unwritten0 | !m_real;
  assign pair_side.zero1 = unwritten1 | !m_real;

  // access stage, straight to the macro pins
  logic        access_valid;
  logic        access_write_even;
  logic        access_write_odd;
  logic        access_read;
  logic [8:0]  access_write_address;
  logic        access_write_high;
  logic [15:0] access_data;
  logic [8:0]  access_read_even;
  logic [8:0]  access_read_odd;
  sideband_t   access_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write_even <= 1'b0;
      access_write_odd <= 1'b0;
      access_read <= 1'b0;
      clamp <= 1'b0;
    end else begin
      access_valid <= m_valid;
      access_write_even <= m_valid & m_real & !m_count[2];
      access_write_odd <= m_valid & m_real & m_count[2];
      access_read <= m_valid & m_real;
      clamp <= m_valid & m_real & m_frame_start & (delay_low | delay_high);
    end
  end

  // the even bank reads one word further on when the first word is odd
  always_ff @(posedge clk) begin
    access_write_address <= m_count[11:3];
    access_write_high <= m_count[1];
    access_data <= m_data;
    access_read_even <= read_position[11:3] + {8'd0, read_position[2]};
    access_read_odd <= read_position[11:3];
    access_side <= pair_side;
  end

  // banks
  logic [31:0] write_mask;
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;

  assign write_mask = {{16{access_write_high}}, {16{!access_write_high}}};

  chan_sram_2p u_bank_even (
    .clk           (clk),
    .write_enable  (access_write_even),
    .write_address (access_write_address),
    .write_data    ({access_data, access_data}),
    .write_mask    (write_mask),
    .read_enable   (access_read),
    .read_address  (access_read_even),
    .read_data     (even_read_data)
  );

  chan_sram_2p u_bank_odd (
    .clk           (clk),
    .write_enable  (access_write_odd),
    .write_address (access_write_address),
    .write_data    ({access_data, access_data}),
    .write_mask    (write_mask),
    .read_enable   (access_read),
    .read_address  (access_read_odd),
    .read_data     (odd_read_data)
  );

  // read capture at the macro outputs
  logic        capture_valid;
  logic        select_valid;
  sideband_t   capture_side;
  sideband_t   select_side;
  logic [31:0] word_even;
  logic [31:0] word_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      select_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      select_valid <= capture_valid;
      d_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_side <= access_side;
    word_even <= even_read_data;
    word_odd <= odd_read_data;
    select_side <= capture_side;
  end

  // bank multiplexer and zero rule
  logic [63:0] window;
  logic [7:0]  sample0;
  logic [7:0]  sample1;

  assign window = select_side.bank ? {word_even, word_odd} : {word_odd, word_even};
  assign sample0 = window[8 * select_side.offset +: 8];
  assign sample1 = window[8 * select_side.offset + 8 +: 8];

  always_ff @(posedge clk) begin
    d_drain <= select_side.drain;
    d_frame_start <= select_side.frame_start;
    d_run_start <= select_side.run_start;
    d_bin <= select_side.bin;
    d_phase0 <= select_side.phase0;
    d_phase1 <= select_side.phase1;
    d_sample0 <= select_side.zero0 ? 8'd0 : sample0;
    d_sample1 <= select_side.zero1 ? 8'd0 : sample1;
  end

endmodule
