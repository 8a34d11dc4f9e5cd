`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // shift mode: resets bypassed and held inactive, functional inputs quiet
  agrigento_chan dut (
    .core_clk       (clk),
    .axi_clk        (clk),
    .core_rst_n     (1'b1),
    .axi_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ddc_tvalid     (1'b0),
    .ddc_tdata      (16'd0),
    .chan_tvalid    (),
    .chan_tdata     (),
    .chan_tuser     (),
    .fb_in_data     (128'd0),
    .fb_in_side     (16'd0),
    .fb_out_data    (),
    .fb_out_side    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (13'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (13'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   ()
  );

  // chain lengths from the stitching report, one +lengthN a chain
  int length [CHAINS];
  int longest = 0;
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Every chain is loaded with a random pattern and unloaded while the next is
  // shifted in, so each bit must reach its scan output exactly its chain's length of
  // clock edges later.
  logic [CHAINS-1:0] sent [$];
  int errors = 0;
  int checked = 0;
  int cycles;
  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    cycles = 3 * longest;
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          logic expected;
          expected = sent[cycle + 1 - length[chain]][chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      @(negedge clk);
    end
    if (errors > 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d bits wrong", errors, checked);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d shifts %0d registers", chain, length[chain]);
    end
    $display("scan: PASS, %0d bits through %0d chains", checked, CHAINS);
    $finish;
  end

endmodule
