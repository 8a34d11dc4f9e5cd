module chan_fraction (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        x_valid,
  input  logic        x_drain,
  input  logic        x_frame_start,
  input  logic [2:0]  x_beat,
  input  logic [5:0]  x_bin,
  input  logic [12:0] x_lane0_i,
  input  logic [12:0] x_lane0_q,
  input  logic [12:0] x_lane1_i,
  input  logic [12:0] x_lane1_q,

  input  logic        tbl_req,
  input  logic        tbl_sel,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic [3:0]  tbl_be,
  output logic [31:0] tbl_rdata,

  output logic        f_valid,
  output logic        f_frame_start,
  output logic [3:0]  f_channel,
  output logic [31:0] f_data
);

  // table lookup, the register port taking both macros while it requests
  logic       lookup;
  logic [2:0] slot;
  logic [8:0] address;
  logic [1:0] enable;
  logic [31:0] mask;
  logic [31:0] word_0;
  logic [31:0] word_1;

  assign lookup = x_valid & ~x_drain;
  assign slot = {x_beat[0], x_beat[1], x_beat[2]};
  assign address = tbl_req ? tbl_addr : {slot, x_bin};
  assign enable[0] = tbl_req ? ~tbl_sel : lookup;
  assign enable[1] = tbl_req ? tbl_sel : lookup;
  assign mask = {{8{tbl_be[3]}}, {8{tbl_be[2]}}, {8{tbl_be[1]}}, {8{tbl_be[0]}}};

  chan_sram_1p u_table_0 (
    .clk   (clk),
    .en    (enable[0]),
    .we    (tbl_req & tbl_we),
    .addr  (address),
    .wdata (tbl_wdata),
    .wmask (mask),
    .rdata (word_0)
  );

  chan_sram_1p u_table_1 (
    .clk   (clk),
    .en    (enable[1]),
    .we    (tbl_req & tbl_we),
    .addr  (address),
    .wdata (tbl_wdata),
    .wmask (mask),
    .rdata (word_1)
  );

  // beat control at each level
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       start_1;
  logic       start_2;
  logic       start_3;
  logic [2:0] slot_1;
  logic [2:0] slot_2;
  logic [2:0] slot_3;
  logic [2:0] channel_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      start_3 <= 1'b0;
      f_valid <= 1'b0;
      f_frame_start <= 1'b0;
    end else begin
      valid_1 <= lookup;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      start_1 <= lookup & x_frame_start;
      start_2 <= start_1;
      start_3 <= start_2;
      f_valid <= valid_3;
      f_frame_start <= start_3;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= slot;
    slot_2 <= slot_1;
    slot_3 <= slot_2;
    channel_slot <= slot_3;
  end

  assign f_channel = {1'b0, channel_slot};

  // channel samples wait for the table access
  logic signed [12:0] sample_i [2][2];
  logic signed [12:0] sample_q [2][2];

  always_ff @(posedge clk) begin
    sample_i[0][0] <= x_lane0_i;
    sample_q[0][0] <= x_lane0_q;
    sample_i[0][1] <= x_lane1_i;
    sample_q[0][1] <= x_lane1_q;
    sample_i[1] <= sample_i[0];
    sample_q[1] <= sample_q[0];
  end

  // read data straight into registers, since the macro leaves little of the cycle
  logic [31:0] phasor [2];

  always_ff @(posedge clk) begin
    phasor[0] <= word_0;
    phasor[1] <= word_1;
  end

  // register port read data, from the second cycle after the request
  logic read_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel <= 1'b0;
    end else if (tbl_req) begin
      read_sel <= tbl_sel;
    end
  end

  assign tbl_rdata = read_sel ? phasor[1] : phasor[0];

  // z = x t per lane, rounded at 2^11 with ties to even and saturated to 8 bits
  logic [7:0] z_i [2];
  logic [7:0] z_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] phasor_i;
    logic signed [11:0] phasor_q;
    logic signed [25:0] product_i;
    logic signed [25:0] product_q;
    logic [15:0]        upper_i;
    logic [15:0]        upper_q;
    logic               sticky_i;
    logic               sticky_q;
    logic signed [14:0] rounded_i;
    logic signed [14:0] rounded_q;

    assign phasor_i = phasor[lane][11:0];
    assign phasor_q = phasor[lane][27:16];
    assign product_i = 26'(sample_i[1][lane] * phasor_i) - 26'(sample_q[1][lane] * phasor_q);
    assign product_q = 26'(sample_i[1][lane] * phasor_q) + 26'(sample_q[1][lane] * phasor_i);

    always_ff @(posedge clk) begin
      upper_i <= product_i[25:10];
      upper_q <= product_q[25:10];
      sticky_i <= |product_i[9:0];
      sticky_q <= |product_q[9:0];
    end

    assign rounded_i = signed'(upper_i[15:1]) + signed'({14'd0, upper_i[0] & (sticky_i | upper_i[1])});
    assign rounded_q = signed'(upper_q[15:1]) + signed'({14'd0, upper_q[0] & (sticky_q | upper_q[1])});

    always_comb begin
      if (rounded_i > 15'sd127) begin
        z_i[lane] = 8'h7f;
      end else if (rounded_i < -15'sd128) begin
        z_i[lane] = 8'h80;
      end else begin
        z_i[lane] = rounded_i[7:0];
      end
      if (rounded_q > 15'sd127) begin
        z_q[lane] = 8'h7f;
      end else if (rounded_q < -15'sd128) begin
        z_q[lane] = 8'h80;
      end else begin
        z_q[lane] = rounded_q[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    f_data <= {z_q[1], z_i[1], z_q[0], z_i[0]};
  end

endmodule
