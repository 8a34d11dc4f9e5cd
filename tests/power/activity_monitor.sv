`timescale 1ns / 1ps

`ifndef POWER_BENCH
`define POWER_BENCH agrigento_chan_tb
`endif
`define POWER_DUT `POWER_BENCH.dut

// one macro port, seen at its pins on the rising edge of its clock
module power_activity_port #(
  parameter string NAME = "port"
) (
  input logic        clk,
  input logic        counting,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [8:0]  addr,
  input logic [31:0] din,
  input logic [31:0] bm
);

  // edges by pin state, indexed {men, wen, ren}
  longint unsigned state_edges [8];
  longint unsigned unknown_edges = 0;
  longint unsigned men_high = 0;
  longint unsigned wen_high = 0;
  longint unsigned ren_high = 0;

  // bit toggles between edges, by men at the later edge
  longint unsigned toggles_men [6];
  longint unsigned toggles_idle [6];

  // reads whose word address differs from the previous read, and the halves written
  longint unsigned reads_new_address = 0;
  longint unsigned writes_lower = 0;
  longint unsigned writes_upper = 0;
  longint unsigned writes_full = 0;
  longint unsigned writes_other = 0;
  longint unsigned outside_window = 0;

  logic        seen = 1'b0;
  logic        read_seen = 1'b0;
  logic [8:0]  last_read_address;
  logic [8:0]  last_addr;
  logic [31:0] last_din;
  logic [31:0] last_bm;
  logic        last_men;
  logic        last_wen;
  logic        last_ren;

  initial begin
    foreach (state_edges[i]) state_edges[i] = 0;
    foreach (toggles_men[i]) toggles_men[i] = 0;
    foreach (toggles_idle[i]) toggles_idle[i] = 0;
  end

  function automatic int changed(input logic [31:0] earlier, input logic [31:0] later);
    if ($isunknown(earlier) || $isunknown(later)) return 0;
    return $countones(earlier ^ later);
  endfunction

  always @(posedge clk) begin
    int bits [6];
    if (counting) begin
      if ($isunknown({men, wen, ren})) begin
        unknown_edges++;
      end else begin
        state_edges[{men, wen, ren}]++;
        men_high += men;
        wen_high += wen;
        ren_high += ren;
      end

      if (seen) begin
        bits[0] = changed(32'(last_addr), 32'(addr));
        bits[1] = changed(last_din, din);
        bits[2] = changed(last_bm, bm);
        bits[3] = changed(32'(last_men), 32'(men));
        bits[4] = changed(32'(last_wen), 32'(wen));
        bits[5] = changed(32'(last_ren), 32'(ren));
        for (int i = 0; i < 6; i++) begin
          if (men === 1'b1) toggles_men[i] += bits[i];
          else toggles_idle[i] += bits[i];
        end
      end

      if (men === 1'b1 && ren === 1'b1 && wen === 1'b0) begin
        if (!read_seen || addr !== last_read_address) reads_new_address++;
      end
      if (men === 1'b1 && wen === 1'b1) begin
        if (bm === 32'hffff_0000) writes_upper++;
        else if (bm === 32'h0000_ffff) writes_lower++;
        else if (bm === 32'hffff_ffff) writes_full++;
        else writes_other++;
      end
    end

    if (!counting && men === 1'b1) outside_window++;

    // reads are followed from time 0, so that the first read of the window
    // compares with the read before it
    if (men === 1'b1 && ren === 1'b1 && wen === 1'b0) begin
      read_seen = 1'b1;
      last_read_address = addr;
    end
    seen = 1'b1;
    last_addr = addr;
    last_din = din;
    last_bm = bm;
    last_men = men;
    last_wen = wen;
    last_ren = ren;
  end

  final begin
    string pins [6];
    pins = '{"addr", "din", "bm", "men", "wen", "ren"};
    for (int i = 0; i < 8; i++)
      $display("ACTIVITY %s.state_%0b%0b%0b %0d", NAME, i[2], i[1], i[0], state_edges[i]);
    $display("ACTIVITY %s.unknown %0d", NAME, unknown_edges);
    $display("ACTIVITY %s.men_high %0d", NAME, men_high);
    $display("ACTIVITY %s.wen_high %0d", NAME, wen_high);
    $display("ACTIVITY %s.ren_high %0d", NAME, ren_high);
    for (int i = 0; i < 6; i++) begin
      $display("ACTIVITY %s.toggles_men.%s %0d", NAME, pins[i], toggles_men[i]);
      $display("ACTIVITY %s.toggles_idle.%s %0d", NAME, pins[i], toggles_idle[i]);
    end
    $display("ACTIVITY %s.reads_new_address %0d", NAME, reads_new_address);
    $display("ACTIVITY %s.writes_lower %0d", NAME, writes_lower);
    $display("ACTIVITY %s.writes_upper %0d", NAME, writes_upper);
    $display("ACTIVITY %s.writes_full %0d", NAME, writes_full);
    $display("ACTIVITY %s.writes_other %0d", NAME, writes_other);
    $display("ACTIVITY %s.outside_window %0d", NAME, outside_window);
  end

endmodule

// the write register of a one-port bank: cycles that each word waited
// before its write, counted at the edge that writes it
module power_activity_write_register #(
  parameter string NAME = "bank"
) (
  input logic clk,
  input logic counting,
  input logic load,
  input logic waiting,
  input logic write_enable,
  input logic read_enable
);

  localparam int LONGEST = 3;

  longint unsigned waits [LONGEST + 2];
  longint unsigned loads = 0;
  longint unsigned writes = 0;
  longint unsigned write_through = 0;
  longint unsigned dropped = 0;
  int              waited = 0;
  int              longest = 0;

  initial foreach (waits[i]) waits[i] = 0;

  // A word that stops waiting without a write was cleared by a core reset.
  always @(posedge clk) begin
    if (counting) begin
      if (load === 1'b1) loads++;
      if (waiting === 1'b1 && write_enable === 1'b1) begin
        writes++;
        if (read_enable === 1'b1) write_through++;
        waits[waited > LONGEST ? LONGEST + 1 : waited]++;
        if (waited > longest) longest = waited;
        waited = 0;
      end else if (waiting === 1'b1) begin
        waited++;
      end else if (waited > 0) begin
        dropped++;
        waited = 0;
      end
    end
  end

  final begin
    for (int i = 0; i <= LONGEST; i++) $display("ACTIVITY %s.waits_%0d %0d", NAME, i, waits[i]);
    $display("ACTIVITY %s.waits_more %0d", NAME, waits[LONGEST + 1]);
    $display("ACTIVITY %s.waits_longest %0d", NAME, longest);
    $display("ACTIVITY %s.loads %0d", NAME, loads);
    $display("ACTIVITY %s.writes %0d", NAME, writes);
    $display("ACTIVITY %s.write_through %0d", NAME, write_through);
    $display("ACTIVITY %s.dropped %0d", NAME, dropped);
  end

endmodule

module power_activity_monitor;

  logic clk;
  logic rst_n;

  assign clk = `POWER_DUT.core_clk;
  assign rst_n = `POWER_DUT.core_rst_n;

  // The window opens at the first release of core_rst_n, so its first edge is
  // the first core_clk edge after that release, and it closes when the bench
  // finishes. The release is taken as an event of its own, so that every
  // counter sees the window open on the same edge.
  logic reset_seen = 1'b0;
  logic counting = 1'b0;
  realtime window_start = -1.0;
  realtime first_edge = -1.0;

  always @(negedge rst_n) reset_seen = 1'b1;
  always @(posedge rst_n) if (reset_seen) counting = 1'b1;

  longint unsigned edges_all = 0;
  longint unsigned edges_window = 0;
  longint unsigned reset_edges = 0;
  longint unsigned beats_real = 0;
  longint unsigned beats_drain = 0;
  longint unsigned input_valid = 0;
  longint unsigned running_gap_cycles = 0;
  longint unsigned running_gaps = 0;
  longint unsigned run_low = 0;
  longint unsigned state_cycles [4];
  longint unsigned accesses = 0;
  longint unsigned writes = 0;
  longint unsigned coef_writes = 0;
  longint unsigned table_accesses = 0;
  longint unsigned table_writes = 0;
  logic            in_gap = 1'b0;

  // each cycle falls in one class: a sample pair, a drain pair, or no beat
  // in the held, waiting, running or draining state
  localparam int CLASSES = 7;
  longint unsigned class_cycles [CLASSES];
  longint unsigned class_requests [CLASSES];

  initial begin
    foreach (state_cycles[i]) state_cycles[i] = 0;
    foreach (class_cycles[i]) class_cycles[i] = 0;
    foreach (class_requests[i]) class_requests[i] = 0;
  end

  always @(posedge clk) begin
    logic beat;
    logic [1:0] state;
    int cycle_class;
    if (first_edge < 0.0) first_edge = $realtime;
    edges_all++;

    if (counting) begin
      if (window_start < 0.0) window_start = $realtime;
      edges_window++;
      if (rst_n !== 1'b1) reset_edges++;
      state = `POWER_DUT.u_model.state;
      beat = `POWER_DUT.m_valid === 1'b1;
      if (beat && `POWER_DUT.m_real === 1'b1) beats_real++;
      if (beat && `POWER_DUT.m_real !== 1'b1) beats_drain++;
      if (!$isunknown(state)) state_cycles[state]++;
      if (beat) cycle_class = `POWER_DUT.m_real === 1'b1 ? 0 : 1;
      else if ($isunknown(state)) cycle_class = 6;
      else cycle_class = 2 + int'(state);
      class_cycles[cycle_class]++;
      if (`POWER_DUT.u_regs.request === 1'b1) class_requests[cycle_class]++;
      if (`POWER_DUT.in_valid === 1'b1) input_valid++;
      if (state === 2'd2 && `POWER_DUT.in_valid !== 1'b1) begin
        running_gap_cycles++;
        if (!in_gap) running_gaps++;
        in_gap = 1'b1;
      end else begin
        in_gap = 1'b0;
      end
      if (`POWER_DUT.run !== 1'b1) run_low++;

      // register port
      if (`POWER_DUT.u_regs.access === 1'b1) accesses++;
      if (`POWER_DUT.u_regs.write === 1'b1) writes++;
      if (`POWER_DUT.coef_we === 1'b1) coef_writes++;
      if (`POWER_DUT.tbl_req === 1'b1) table_accesses++;
      if (`POWER_DUT.tbl_req === 1'b1 && `POWER_DUT.tbl_we === 1'b1) table_writes++;
    end
  end

  // macro ports
  power_activity_port #(.NAME("u_delay.u_bank_even.A")) u_bank_even_a (
    .clk (`POWER_DUT.u_delay.u_bank_even.u_macro.A_CLK), .counting (counting),
    .men (`POWER_DUT.u_delay.u_bank_even.u_macro.A_MEN),
    .wen (`POWER_DUT.u_delay.u_bank_even.u_macro.A_WEN),
    .ren (`POWER_DUT.u_delay.u_bank_even.u_macro.A_REN),
    .addr (`POWER_DUT.u_delay.u_bank_even.u_macro.A_ADDR),
    .din (`POWER_DUT.u_delay.u_bank_even.u_macro.A_DIN),
    .bm (`POWER_DUT.u_delay.u_bank_even.u_macro.A_BM)
  );

`ifndef POWER_ONE_PORT_BANKS
  power_activity_port #(.NAME("u_delay.u_bank_even.B")) u_bank_even_b (
    .clk (`POWER_DUT.u_delay.u_bank_even.u_macro.B_CLK), .counting (counting),
    .men (`POWER_DUT.u_delay.u_bank_even.u_macro.B_MEN),
    .wen (`POWER_DUT.u_delay.u_bank_even.u_macro.B_WEN),
    .ren (`POWER_DUT.u_delay.u_bank_even.u_macro.B_REN),
    .addr (`POWER_DUT.u_delay.u_bank_even.u_macro.B_ADDR),
    .din (`POWER_DUT.u_delay.u_bank_even.u_macro.B_DIN),
    .bm (`POWER_DUT.u_delay.u_bank_even.u_macro.B_BM)
  );
`endif

  power_activity_port #(.NAME("u_delay.u_bank_odd.A")) u_bank_odd_a (
    .clk (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_CLK), .counting (counting),
    .men (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_MEN),
    .wen (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_WEN),
    .ren (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_REN),
    .addr (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_ADDR),
    .din (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_DIN),
    .bm (`POWER_DUT.u_delay.u_bank_odd.u_macro.A_BM)
  );

`ifndef POWER_ONE_PORT_BANKS
  power_activity_port #(.NAME("u_delay.u_bank_odd.B")) u_bank_odd_b (
    .clk (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_CLK), .counting (counting),
    .men (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_MEN),
    .wen (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_WEN),
    .ren (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_REN),
    .addr (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_ADDR),
    .din (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_DIN),
    .bm (`POWER_DUT.u_delay.u_bank_odd.u_macro.B_BM)
  );
`endif

`ifdef POWER_ONE_PORT_BANKS
  power_activity_write_register #(.NAME("u_delay.u_bank_even.write")) u_bank_even_write (
    .clk (`POWER_DUT.u_delay.u_bank_even.clk), .counting (counting),
    .load (`POWER_DUT.u_delay.u_bank_even.load),
    .waiting (`POWER_DUT.u_delay.u_bank_even.waiting),
    .write_enable (`POWER_DUT.u_delay.u_bank_even.write_enable),
    .read_enable (`POWER_DUT.u_delay.u_bank_even.read_enable)
  );

  power_activity_write_register #(.NAME("u_delay.u_bank_odd.write")) u_bank_odd_write (
    .clk (`POWER_DUT.u_delay.u_bank_odd.clk), .counting (counting),
    .load (`POWER_DUT.u_delay.u_bank_odd.load),
    .waiting (`POWER_DUT.u_delay.u_bank_odd.waiting),
    .write_enable (`POWER_DUT.u_delay.u_bank_odd.write_enable),
    .read_enable (`POWER_DUT.u_delay.u_bank_odd.read_enable)
  );
`endif

  power_activity_port #(.NAME("u_fraction.u_table_0.A")) u_table_0_a (
    .clk (`POWER_DUT.u_fraction.u_table_0.u_macro.A_CLK), .counting (counting),
    .men (`POWER_DUT.u_fraction.u_table_0.u_macro.A_MEN),
    .wen (`POWER_DUT.u_fraction.u_table_0.u_macro.A_WEN),
    .ren (`POWER_DUT.u_fraction.u_table_0.u_macro.A_REN),
    .addr (`POWER_DUT.u_fraction.u_table_0.u_macro.A_ADDR),
    .din (`POWER_DUT.u_fraction.u_table_0.u_macro.A_DIN),
    .bm (`POWER_DUT.u_fraction.u_table_0.u_macro.A_BM)
  );

  power_activity_port #(.NAME("u_fraction.u_table_1.A")) u_table_1_a (
    .clk (`POWER_DUT.u_fraction.u_table_1.u_macro.A_CLK), .counting (counting),
    .men (`POWER_DUT.u_fraction.u_table_1.u_macro.A_MEN),
    .wen (`POWER_DUT.u_fraction.u_table_1.u_macro.A_WEN),
    .ren (`POWER_DUT.u_fraction.u_table_1.u_macro.A_REN),
    .addr (`POWER_DUT.u_fraction.u_table_1.u_macro.A_ADDR),
    .din (`POWER_DUT.u_fraction.u_table_1.u_macro.A_DIN),
    .bm (`POWER_DUT.u_fraction.u_table_1.u_macro.A_BM)
  );

  final begin
    string states [4];
    string classes [CLASSES];
    states = '{"held", "wait_start", "running", "draining"};
    classes = '{"sample_pair", "drain_pair", "held", "wait_start", "running", "draining", "unknown"};
    $display("ACTIVITY time.first_edge_ns %0.3f", first_edge);
    $display("ACTIVITY time.window_start_ns %0.3f", window_start);
    $display("ACTIVITY time.end_ns %0.3f", $realtime);
    $display("ACTIVITY edges.all %0d", edges_all);
    $display("ACTIVITY edges.window %0d", edges_window);
    $display("ACTIVITY edges.in_reset %0d", reset_edges);
    $display("ACTIVITY beats.real %0d", beats_real);
    $display("ACTIVITY beats.drain %0d", beats_drain);
    $display("ACTIVITY input.valid %0d", input_valid);
    $display("ACTIVITY input.gap_cycles_running %0d", running_gap_cycles);
    $display("ACTIVITY input.gaps_running %0d", running_gaps);
    $display("ACTIVITY run.low %0d", run_low);
    for (int i = 0; i < 4; i++) $display("ACTIVITY state.%s %0d", states[i], state_cycles[i]);
    for (int i = 0; i < CLASSES; i++) begin
      $display("ACTIVITY class.%s %0d", classes[i], class_cycles[i]);
      $display("ACTIVITY class.%s.request %0d", classes[i], class_requests[i]);
    end
    $display("ACTIVITY regs.access %0d", accesses);
    $display("ACTIVITY regs.write %0d", writes);
    $display("ACTIVITY regs.coef_write %0d", coef_writes);
    $display("ACTIVITY regs.table_access %0d", table_accesses);
    $display("ACTIVITY regs.table_write %0d", table_writes);
`ifdef POWER_ONE_PORT_BANKS
    $display("ACTIVITY banks.ports 1");
`endif
    $display("ACTIVITY done 1");
  end

endmodule
