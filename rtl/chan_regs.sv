module chan_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        req_write,
  input  logic [12:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,

  output logic        run,
  output logic [47:0] seg_delay,
  output logic [47:0] seg_drate,
  output logic [47:0] seg_daccel,
  output logic [47:0] seg_phase,
  output logic [47:0] seg_prate,
  output logic [47:0] seg_paccel,
  output logic [47:0] seg_count,
  output logic        seg_armed,
  input  logic [1:0]  state,
  input  logic        swap,
  input  logic        swap_late,
  input  logic [47:0] live_count,
  input  logic [47:0] live_delay,
  input  logic [47:0] live_phase,
  input  logic        delay_clamp,

  output logic        coef_we,
  output logic [6:0]  coef_addr,
  output logic [7:0]  coef_wdata,
  input  logic [7:0]  coef_rdata,

  output logic        tbl_req,
  output logic        tbl_sel,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_be,
  input  logic [31:0] tbl_rdata
);

  // word offsets in the control space
  localparam logic [4:0] OFFSET_ID = 5'd0;
  localparam logic [4:0] OFFSET_CONTROL = 5'd1;
  localparam logic [4:0] OFFSET_STATUS = 5'd2;
  localparam logic [4:0] OFFSET_FLAGS = 5'd3;
  localparam logic [4:0] OFFSET_SWAP_COUNT = 5'd4;
  localparam logic [4:0] OFFSET_SEG_CTRL = 5'd5;
  localparam logic [4:0] OFFSET_SNAP_CTRL = 5'd6;
  localparam logic [4:0] OFFSET_SEG_FIRST = 5'd8;
  localparam logic [4:0] OFFSET_SEG_LAST = 5'd21;
  localparam logic [4:0] OFFSET_SNAP_COUNT_LO = 5'd24;
  localparam logic [4:0] OFFSET_SNAP_COUNT_HI = 5'd25;
  localparam logic [4:0] OFFSET_SNAP_DELAY_LO = 5'd26;
  localparam logic [4:0] OFFSET_SNAP_DELAY_HI = 5'd27;
  localparam logic [4:0] OFFSET_SNAP_PHASE_LO = 5'd28;
  localparam logic [4:0] OFFSET_SNAP_PHASE_HI = 5'd29;

  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h01, 4'h0, 4'(chan_pkg::TAPS)};

  // request from the bridge
  logic request;

  chan_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request)
  );

  logic ack_q;
  logic table_pending_q;
  logic table_wait_q;
  logic access;

  assign access = request & !ack_q & !table_pending_q & !table_wait_q;

  // address decode
  logic [4:0] offset;
  logic held;
  logic control_space;
  logic coef_space;
  logic table_space;

  assign offset = req_addr[6:2];
  assign held = state == chan_pkg::STATE_HELD;
  assign control_space = req_addr[12:7] == 6'd0;
  assign coef_space = req_addr[12:10] == 3'b001 && req_addr[9:2] < 8'(chan_pkg::COEFS);
  assign table_space = req_addr[12] ^ req_addr[11];

  // register state
  logic        run_q;
  logic        armed_q;
  logic        clamp_flag_q;
  logic        late_flag_q;
  logic [31:0] swap_count_q;
  logic [47:0] seg_value [7];
  logic [47:0] snap_count_q;
  logic [47:0] snap_delay_q;
  logic [47:0] snap_phase_q;
  logic [1:0]  snap_state_q;

  // register read and checks
  logic [31:0] control_rdata;
  logic        control_mapped;
  logic        control_read_only;
  logic        control_seg;

  always_comb begin
    control_rdata = 32'd0;
    control_mapped = 1'b1;
    control_read_only = 1'b0;
    control_seg = offset >= OFFSET_SEG_FIRST && offset <= OFFSET_SEG_LAST;
    case (offset)
      OFFSET_ID: begin
        control_rdata = ID_VALUE;
        control_read_only = 1'b1;
      end
      OFFSET_CONTROL: control_rdata = {31'd0, run_q};
      OFFSET_STATUS: begin
        control_rdata = {29'd0, armed_q, state};
        control_read_only = 1'b1;
      end
      OFFSET_FLAGS: control_rdata = {30'd0, late_flag_q, clamp_flag_q};
      OFFSET_SWAP_COUNT: begin
        control_rdata = swap_count_q;
        control_read_only = 1'b1;
      end
      OFFSET_SEG_CTRL: control_rdata = 32'd0;
      OFFSET_SNAP_CTRL: control_rdata = 32'd0;
      5'd8: control_rdata = seg_value[0][31:0];
      5'd9: control_rdata = {16'd0, seg_value[0][47:32]};
      5'd10: control_rdata = seg_value[1][31:0];
      5'd11: control_rdata = {16'd0, seg_value[1][47:32]};
      5'd12: control_rdata = seg_value[2][31:0];
      5'd13: control_rdata = {16'd0, seg_value[2][47:32]};
      5'd14: control_rdata = seg_value[3][31:0];
      5'd15: control_rdata = {16'd0, seg_value[3][47:32]};
      5'd16: control_rdata = seg_value[4][31:0];
      5'd17: control_rdata = {16'd0, seg_value[4][47:32]};
      5'd18: control_rdata = seg_value[5][31:0];
      5'd19: control_rdata = {16'd0, seg_value[5][47:32]};
      5'd20: control_rdata = seg_value[6][31:0];
      5'd21: control_rdata = {16'd0, seg_value[6][47:32]};
      OFFSET_SNAP_COUNT_LO: begin
        control_rdata = snap_count_q[31:0];
        control_read_only = 1'b1;
      end
      OFFSET_SNAP_COUNT_HI: begin
        control_rdata = {14'd0, snap_state_q, snap_count_q[47:32]};
        control_read_only = 1'b1;
      end
      OFFSET_SNAP_DELAY_LO: begin
        control_rdata = snap_delay_q[31:0];
        control_read_only = 1'b1;
      end
      OFFSET_SNAP_DELAY_HI: begin
        control_rdata = {16'd0, snap_delay_q[47:32]};
        control_read_only = 1'b1;
      end
      OFFSET_SNAP_PHASE_LO: begin
        control_rdata = snap_phase_q[31:0];
        control_read_only = 1'b1;
      end
      OFFSET_SNAP_PHASE_HI: begin
        control_rdata = {16'd0, snap_phase_q[47:32]};
        control_read_only = 1'b1;
      end
      default: control_mapped = 1'b0;
    endcase
  end

  logic error;
  logic write;
  logic table_read;
  logic [31:0] read_data;

  assign error = !((control_space & control_mapped) | coef_space | table_space)
               | (control_space & req_write & control_read_only)
               | (control_space & req_write & control_seg & armed_q)
               | (coef_space & req_write & !held)
               | (table_space & !held);
  assign write = access & req_write & !error;
  assign table_read = access & table_space & held & !req_write;
  assign read_data = ({32{control_space}} & control_rdata)
                   | ({32{coef_space}} & {24'd0, coef_rdata});

  // handshake and response
  logic rsp_enable;
  logic rsp_clk;
  logic [31:0] rsp_rdata_q;
  logic rsp_err_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      table_pending_q <= 1'b0;
      table_wait_q <= 1'b0;
    end else begin
      ack_q <= request & (ack_q | (access & !table_read) | table_wait_q);
      table_pending_q <= table_read;
      table_wait_q <= table_pending_q;
    end
  end

  assign rsp_enable = access | table_wait_q;

  chan_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_enable),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  // a table read takes three cycles: the fraction unit registers the macro's
  // word, so tbl_rdata is valid two cycles after tbl_req and ack rises then
  always_ff @(posedge rsp_clk) begin
    rsp_rdata_q <= table_wait_q ? tbl_rdata : read_data;
    rsp_err_q <= error & !table_wait_q;
  end

  assign ack = ack_q;
  assign rsp_rdata = rsp_rdata_q;
  assign rsp_err = rsp_err_q;

  // control, flags and segment arming
  logic control_write;
  logic flags_write;
  logic seg_ctrl_write;
  logic snap_ctrl_write;
  logic seg_write;
  logic arm;
  logic cancel;

  assign control_write = write & control_space & offset == OFFSET_CONTROL & req_wstrb[0];
  assign flags_write = write & control_space & offset == OFFSET_FLAGS & req_wstrb[0];
  assign seg_ctrl_write = write & control_space & offset == OFFSET_SEG_CTRL & req_wstrb[0];
  assign snap_ctrl_write = write & control_space & offset == OFFSET_SNAP_CTRL & req_wstrb[0];
  assign seg_write = write & control_space & control_seg;
  assign arm = seg_ctrl_write & req_wdata[0];
  assign cancel = seg_ctrl_write & req_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      armed_q <= 1'b0;
      clamp_flag_q <= 1'b0;
      late_flag_q <= 1'b0;
    end else begin
      if (control_write) begin
        run_q <= req_wdata[0];
      end
      armed_q <= !cancel & ((arm & !armed_q) | (armed_q & !swap));
      // a flag event wins over a clear in the same cycle
      clamp_flag_q <= delay_clamp | (clamp_flag_q & !(flags_write & req_wdata[0]));
      late_flag_q <= swap_late | (late_flag_q & !(flags_write & req_wdata[1]));
    end
  end

  assign run = run_q;
  assign seg_armed = armed_q;

  // swap count
  logic swap_clk;

  chan_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count_q <= 32'd0;
    end else begin
      swap_count_q <= swap_count_q + 32'd1;
    end
  end

  // segment registers, one clock gate per byte
  for (genvar term = 0; term < 7; term++) begin : g_seg_term
    for (genvar lane = 0; lane < 6; lane++) begin : g_seg_byte
      localparam logic [4:0] OFFSET = OFFSET_SEG_FIRST + 5'(2 * term + lane / 4);
      localparam int STROBE = lane % 4;
      localparam int LOW = (term == 6 && lane == 0) ? 4 : 0;

      logic byte_enable;
      logic byte_clk;
      logic [7:LOW] byte_q;

      assign byte_enable = seg_write & offset == OFFSET & req_wstrb[STROBE];

      chan_clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_enable),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_q <= '0;
        end else begin
          byte_q <= req_wdata[8 * STROBE + LOW +: 8 - LOW];
        end
      end

      assign seg_value[term][8 * lane + LOW +: 8 - LOW] = byte_q;
    end
  end

  // swaps fall on frame starts
  assign seg_value[6][3:0] = 4'd0;

  assign seg_delay = seg_value[0];
  assign seg_drate = seg_value[1];
  assign seg_daccel = seg_value[2];
  assign seg_phase = seg_value[3];
  assign seg_prate = seg_value[4];
  assign seg_paccel = seg_value[5];
  assign seg_count = seg_value[6];

  // snapshot
  logic snap_take;
  logic snap_clk;

  assign snap_take = snap_ctrl_write & req_wdata[0];

  chan_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count_q <= 48'd0;
      snap_delay_q <= 48'd0;
      snap_phase_q <= 48'd0;
      snap_state_q <= 2'd0;
    end else begin
      snap_count_q <= live_count;
      snap_delay_q <= live_delay;
      snap_phase_q <= live_phase;
      snap_state_q <= state;
    end
  end

  // filter coefficients
  assign coef_we = write & coef_space & req_wstrb[0];
  assign coef_addr = req_addr[8:2];
  assign coef_wdata = req_wdata[7:0];

  // phase tables
  assign tbl_req = access & table_space & held;
  assign tbl_sel = req_addr[12];
  assign tbl_we = req_write;
  assign tbl_addr = req_addr[10:2];
  assign tbl_wdata = req_wdata;
  assign tbl_be = req_wstrb;

endmodule
