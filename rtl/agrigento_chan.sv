module agrigento_chan (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ddc_tvalid,
  input  logic [15:0]  ddc_tdata,

  output logic         chan_tvalid,
  output logic [31:0]  chan_tdata,
  output logic [4:0]   chan_tuser,

  input  logic [127:0] fb_in_data,
  input  logic [15:0]  fb_in_side,
  output logic [127:0] fb_out_data,
  output logic [15:0]  fb_out_side,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [12:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [12:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  chan_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  chan_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // register port crossing
  logic        req;
  logic        req_write;
  logic [12:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] rsp_rdata;
  logic        rsp_err;

  chan_axil_bridge u_bridge (
    .clk            (axi_clk),
    .rst_n          (axi_rst_sync_n),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .rsp_rdata      (rsp_rdata),
    .rsp_err        (rsp_err)
  );

  // register file
  logic        run;
  logic [47:0] seg_delay;
  logic [47:0] seg_drate;
  logic [47:0] seg_daccel;
  logic [47:0] seg_phase;
  logic [47:0] seg_prate;
  logic [47:0] seg_paccel;
  logic [47:0] seg_count;
  logic        seg_armed;
  logic [1:0]  state;
  logic        swap;
  logic        swap_late;
  logic [47:0] live_count;
  logic [47:0] live_delay;
  logic [47:0] live_phase;
  logic        delay_clamp;
  logic        coef_we;
  logic [6:0]  coef_addr;
  logic [7:0]  coef_wdata;
  logic [7:0]  coef_rdata;
  logic        tbl_req;
  logic        tbl_sel;
  logic        tbl_we;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_be;
  logic [31:0] tbl_rdata;

  chan_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .run         (run),
    .seg_delay   (seg_delay),
    .seg_drate   (seg_drate),
    .seg_daccel  (seg_daccel),
    .seg_phase   (seg_phase),
    .seg_prate   (seg_prate),
    .seg_paccel  (seg_paccel),
    .seg_count   (seg_count),
    .seg_armed   (seg_armed),
    .state       (state),
    .swap        (swap),
    .swap_late   (swap_late),
    .live_count  (live_count),
    .live_delay  (live_delay),
    .live_phase  (live_phase),
    .delay_clamp (delay_clamp),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .tbl_req     (tbl_req),
    .tbl_sel     (tbl_sel),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_be      (tbl_be),
    .tbl_rdata   (tbl_rdata)
  );

  // stream input
  logic        in_valid;
  logic [15:0] in_data;

  chan_input u_input (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .ddc_tvalid (ddc_tvalid),
    .ddc_tdata  (ddc_tdata),
    .in_valid   (in_valid),
    .in_data    (in_data)
  );

  // model unit
  logic        m_valid;
  logic        m_real;
  logic [15:0] m_data;
  logic [11:0] m_count;
  logic [12:0] m_since;
  logic [11:0] m_int_delay;
  logic [5:0]  m_bin;
  logic [9:0]  m_phase0;
  logic [9:0]  m_phase1;
  logic        m_frame_start;
  logic        m_run_start;

  chan_model u_model (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .run           (run),
    .seg_delay     (seg_delay),
    .seg_drate     (seg_drate),
    .seg_daccel    (seg_daccel),
    .seg_phase     (seg_phase),
    .seg_prate     (seg_prate),
    .seg_paccel    (seg_paccel),
    .seg_count     (seg_count),
    .seg_armed     (seg_armed),
    .state         (state),
    .swap          (swap),
    .swap_late     (swap_late),
    .live_count    (live_count),
    .live_delay    (live_delay),
    .live_phase    (live_phase),
    .m_valid       (m_valid),
    .m_real        (m_real),
    .m_data        (m_data),
    .m_count       (m_count),
    .m_since       (m_since),
    .m_int_delay   (m_int_delay),
    .m_bin         (m_bin),
    .m_phase0      (m_phase0),
    .m_phase1      (m_phase1),
    .m_frame_start (m_frame_start),
    .m_run_start   (m_run_start)
  );

  // delay buffer
  logic        d_valid;
  logic        d_drain;
  logic        d_frame_start;
  logic        d_run_start;
  logic [5:0]  d_bin;
  logic [9:0]  d_phase0;
  logic [9:0]  d_phase1;
  logic [7:0]  d_sample0;
  logic [7:0]  d_sample1;

  chan_delay_buffer u_delay (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .m_valid       (m_valid),
    .m_real        (m_real),
    .m_data        (m_data),
    .m_count       (m_count),
    .m_since       (m_since),
    .m_int_delay   (m_int_delay),
    .m_bin         (m_bin),
    .m_phase0      (m_phase0),
    .m_phase1      (m_phase1),
    .m_frame_start (m_frame_start),
    .m_run_start   (m_run_start),
    .d_valid       (d_valid),
    .d_drain       (d_drain),
    .d_frame_start (d_frame_start),
    .d_run_start   (d_run_start),
    .d_bin         (d_bin),
    .d_phase0      (d_phase0),
    .d_phase1      (d_phase1),
    .d_sample0     (d_sample0),
    .d_sample1     (d_sample1),
    .clamp         (delay_clamp)
  );

  // fringe rotator
  logic        r_valid;
  logic        r_drain;
  logic        r_frame_start;
  logic        r_run_start;
  logic [5:0]  r_bin;
  logic [7:0]  r_lane0_i;
  logic [7:0]  r_lane0_q;
  logic [7:0]  r_lane1_i;
  logic [7:0]  r_lane1_q;

  chan_rotator u_rotator (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .d_valid       (d_valid),
    .d_drain       (d_drain),
    .d_frame_start (d_frame_start),
    .d_run_start   (d_run_start),
    .d_bin         (d_bin),
    .d_phase0      (d_phase0),
    .d_phase1      (d_phase1),
    .d_sample0     (d_sample0),
    .d_sample1     (d_sample1),
    .r_valid       (r_valid),
    .r_drain       (r_drain),
    .r_frame_start (r_frame_start),
    .r_run_start   (r_run_start),
    .r_bin         (r_bin),
    .r_lane0_i     (r_lane0_i),
    .r_lane0_q     (r_lane0_q),
    .r_lane1_i     (r_lane1_i),
    .r_lane1_q     (r_lane1_q)
  );

  // polyphase filterbank
  logic        p_valid;
  logic        p_drain;
  logic        p_frame_start;
  logic [5:0]  p_bin;
  logic [11:0] p_branch0_i;
  logic [11:0] p_branch0_q;
  logic [11:0] p_branch1_i;
  logic [11:0] p_branch1_q;

  chan_pfb u_pfb (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .r_valid       (r_valid),
    .r_drain       (r_drain),
    .r_frame_start (r_frame_start),
    .r_run_start   (r_run_start),
    .r_bin         (r_bin),
    .r_lane0_i     (r_lane0_i),
    .r_lane0_q     (r_lane0_q),
    .r_lane1_i     (r_lane1_i),
    .r_lane1_q     (r_lane1_q),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .p_valid       (p_valid),
    .p_drain       (p_drain),
    .p_frame_start (p_frame_start),
    .p_bin         (p_bin),
    .p_branch0_i   (p_branch0_i),
    .p_branch0_q   (p_branch0_q),
    .p_branch1_i   (p_branch1_i),
    .p_branch1_q   (p_branch1_q)
  );

  // FFT
  logic        x_valid;
  logic        x_drain;
  logic        x_frame_start;
  logic [2:0]  x_beat;
  logic [5:0]  x_bin;
  logic [12:0] x_lane0_i;
  logic [12:0] x_lane0_q;
  logic [12:0] x_lane1_i;
  logic [12:0] x_lane1_q;

  chan_fft u_fft (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .p_valid       (p_valid),
    .p_drain       (p_drain),
    .p_frame_start (p_frame_start),
    .p_bin         (p_bin),
    .p_branch0_i   (p_branch0_i),
    .p_branch0_q   (p_branch0_q),
    .p_branch1_i   (p_branch1_i),
    .p_branch1_q   (p_branch1_q),
    .x_valid       (x_valid),
    .x_drain       (x_drain),
    .x_frame_start (x_frame_start),
    .x_beat        (x_beat),
    .x_bin         (x_bin),
    .x_lane0_i     (x_lane0_i),
    .x_lane0_q     (x_lane0_q),
    .x_lane1_i     (x_lane1_i),
    .x_lane1_q     (x_lane1_q)
  );

  // fractional delay and calibration
  logic        f_valid;
  logic        f_frame_start;
  logic [3:0]  f_channel;
  logic [31:0] f_data;

  chan_fraction u_fraction (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .x_valid       (x_valid),
    .x_drain       (x_drain),
    .x_frame_start (x_frame_start),
    .x_beat        (x_beat),
    .x_bin         (x_bin),
    .x_lane0_i     (x_lane0_i),
    .x_lane0_q     (x_lane0_q),
    .x_lane1_i     (x_lane1_i),
    .x_lane1_q     (x_lane1_q),
    .tbl_req       (tbl_req),
    .tbl_sel       (tbl_sel),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_be        (tbl_be),
    .tbl_rdata     (tbl_rdata),
    .f_valid       (f_valid),
    .f_frame_start (f_frame_start),
    .f_channel     (f_channel),
    .f_data        (f_data)
  );

  // channel output
  chan_output u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .f_valid       (f_valid),
    .f_frame_start (f_frame_start),
    .f_channel     (f_channel),
    .f_data        (f_data),
    .chan_tvalid   (chan_tvalid),
    .chan_tdata    (chan_tdata),
    .chan_tuser    (chan_tuser)
  );

  // formatter frame bus
  chan_frame_bus u_frame_bus (
    .clk         (core_clk),
    .fb_in_data  (fb_in_data),
    .fb_in_side  (fb_in_side),
    .fb_out_data (fb_out_data),
    .fb_out_side (fb_out_side)
  );

endmodule
