`timescale 1ns / 1ps

module retention_tb;

  // register map
  localparam logic [12:0] REG_CONTROL = 13'h0004;
  localparam logic [12:0] REG_STATUS = 13'h0008;
  localparam logic [12:0] REG_MBIST_CTRL = 13'h0080;
  localparam logic [12:0] REG_MBIST_STATUS = 13'h0084;
  localparam logic [12:0] REG_MBIST_FAIL = 13'h0088;
  localparam logic [12:0] REG_TABLE0 = 13'h0800;
  localparam logic [12:0] REG_TABLE1 = 13'h1000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] STATE_HELD = 2'd0;
  localparam logic [1:0] STATE_WAIT_START = 2'd1;

  // clocks in ps, so that the two halves add up to the period
  localparam int CORE_PERIOD_PS = 7143;
  localparam int AXI_PERIOD_PS = 17391;
  localparam real DRIVE_DELAY_NS = 1.0;

  // cycles of the test from the start's cycle, and a loose bound on the
  // start's crossing from its handshake into the core
  localparam int TEST_CYCLES = 10243;
  localparam int FIRST_PAUSE = 513;
  localparam int ELEMENT_1_CYCLES = 1024;
  localparam int AFTER_SECOND_RESUME = 8707;
  localparam int ACCESSES = 10240;
  localparam int START_CROSSING_CYCLES = 16;

  localparam int AXI_LIMIT = 400;
  localparam int POLL_LIMIT = 20000;
  localparam int RESET_AXI_CYCLES = 10;
  localparam int MACROS = 4;

  // clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint unsigned core_cycle = 0;

  initial begin
    forever begin
      #(real'(CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(CORE_PERIOD_PS / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      axi_clk = 1'b1;
      #(real'(AXI_PERIOD_PS / 2) / 1000.0);
      axi_clk = 1'b0;
      #(real'(AXI_PERIOD_PS - AXI_PERIOD_PS / 2) / 1000.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // dut
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic [7:0] scan_out;
  logic chan_tvalid;
  logic [31:0] chan_tdata;
  logic [4:0] chan_tuser;
  logic [127:0] fb_out_data;
  logic [15:0] fb_out_side;

  agrigento_chan u_dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ddc_tvalid     (1'b0),
    .ddc_tdata      (16'h0000),
    .chan_tvalid    (chan_tvalid),
    .chan_tdata     (chan_tdata),
    .chan_tuser     (chan_tuser),
    .fb_in_data     (128'd0),
    .fb_in_side     (16'd0),
    .fb_out_data    (fb_out_data),
    .fb_out_side    (fb_out_side),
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
    .s_axil_rresp   (s_axil_rresp)
  );

  // reporting
  string case_name = "unnamed";
  int errors = 0;

  function automatic void error(input string message);
    $display("FAULT BENCH ERROR %s: %s (core cycle %0d, %0t)", case_name, message, core_cycle, $realtime);
    errors = errors + 1;
  endfunction

  // AXI4-Lite master. Inputs change DRIVE_DELAY_NS after a rising edge, and
  // a handshake is judged at the falling edge before the rising edge that
  // takes it, when both sides are settled.
  task automatic drive_edge();
    @(posedge axi_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output longint unsigned taken_cycle);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int cycle;

    resp = 2'bxx;
    drive_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    for (cycle = 0; !(address_done && data_done) && cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      @(posedge axi_clk);
      taken_cycle = core_cycle;
      #(DRIVE_DELAY_NS);
      if (address_now) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end
    if (!(address_done && data_done)) begin
      error($sformatf("write to %h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      return;
    end

    for (cycle = 0; cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_bvalid) begin
        resp = s_axil_bresp;
        break;
      end
    end
    drive_edge();
    s_axil_bready = 1'b0;
    if (resp === 2'bxx) error($sformatf("no write response from %h", address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output longint unsigned taken_cycle, output longint unsigned answer_cycle);
    int cycle;
    bit taken;

    resp = 2'bxx;
    data = 'x;
    drive_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    taken = 1'b0;
    for (cycle = 0; !taken && cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      taken = s_axil_arvalid && s_axil_arready;
      @(posedge axi_clk);
      taken_cycle = core_cycle;
      #(DRIVE_DELAY_NS);
      if (taken) s_axil_arvalid = 1'b0;
    end
    if (!taken) begin
      error($sformatf("read of %h not accepted", address));
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    for (cycle = 0; cycle < AXI_LIMIT; cycle++) begin
      @(negedge axi_clk);
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
    end
    drive_edge();
    answer_cycle = core_cycle;
    s_axil_rready = 1'b0;
    if (resp === 2'bxx) error($sformatf("no read response from %h", address));
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] resp;
    longint unsigned taken_cycle;
    axi_write(address, data, resp, taken_cycle);
    if (resp !== expected) error($sformatf("%s: write response %b, expected %b", what, resp, expected));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    axi_read(address, data, resp, taken_cycle, answer_cycle);
    if (resp !== expected_resp) error($sformatf("%s: read response %b, expected %b", what, resp, expected_resp));
    else if (resp === RESP_OKAY && data !== expected)
      error($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic wait_state(input logic [1:0] state);
    logic [31:0] data;
    logic [1:0] resp;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    for (int poll = 0; poll < 50; poll++) begin
      axi_read(REG_STATUS, data, resp, taken_cycle, answer_cycle);
      if (resp === RESP_OKAY && data[1:0] === state) return;
    end
    error($sformatf("state %0d not reached", state));
  endtask

  // result fields
  function automatic string describe(input logic [31:0] word);
    if (!word[31]) return "no failure";
    return $sformatf("macro %0d address %0d element %0d background %0d bit %0d multiple %0d",
                     word[10:9], word[8:0], word[14:12], word[15], word[20:16], word[21]);
  endfunction

  function automatic logic [31:0] checkerboard_zero(input int address);
    return {32{address[2] ^ address[0]}};
  endfunction

  // Signals inside the design. On a netlist only the spare flip-flop that
  // holds paused keeps its name, so the checks on the exact cycles of the
  // start, the resume and done run on the sources alone.
  logic paused_now;
`ifdef FAULT_NETLIST
  assign paused_now = u_dut.\u_spare[11].u_ff_1 .Q;
`else
  logic start_now;
  logic resume_now;
  logic busy_now;
  logic done_now;

  assign paused_now = u_dut.mbist_paused;
  assign start_now = u_dut.mbist_start;
  assign resume_now = u_dut.mbist_resume;
  assign busy_now = u_dut.mbist_busy;
  assign done_now = u_dut.mbist_done;
`endif

  always @(paused_now) fault_sram_count::paused = paused_now === 1'b1;

  // Pause monitor. At each rising edge of core_clk it takes the values of the
  // cycle that the edge ends, which is numbered core_cycle before the edge.
  bit monitor_on = 1'b0;
  bit paused_test = 1'b0;
  bit paused_before = 1'b0;
  int pause_count = 0;
  int exit_count = 0;
  longint pause_entry [0:7];
  longint pause_exit [0:7];
  longint start_cycle = -1;
  longint resume_cycle = -1;
  longint done_cycle = -1;

  task automatic monitor_clear(input bit pause);
    paused_test = pause;
    pause_count = 0;
    exit_count = 0;
    start_cycle = -1;
    resume_cycle = -1;
    done_cycle = -1;
    paused_before = paused_now === 1'b1;
    monitor_on = 1'b1;
  endtask

  always @(posedge core_clk) begin : monitor
    longint cycle;
    bit now;
    cycle = longint'(core_cycle);
    now = paused_now === 1'b1;
    if (monitor_on) begin
`ifndef FAULT_NETLIST
      if (start_now === 1'b1) start_cycle = cycle;
      if (resume_now === 1'b1 && now) resume_cycle = cycle;
      if (start_cycle >= 0 && cycle > start_cycle && done_cycle < 0) begin
        if (done_now === 1'b1) begin
          done_cycle = cycle;
          if (busy_now !== 1'b0) error("busy and done together");
        end else if (busy_now !== 1'b1) begin
          error($sformatf("busy reads 0 in cycle %0d of the test", cycle - start_cycle));
        end
      end
      if (now && resume_cycle == cycle - 1) error($sformatf("resume performed in cycle %0d, still paused in cycle %0d",
                                                             resume_cycle - start_cycle, cycle - start_cycle));
`endif
      if (now && !paused_before) begin
        if (pause_count < 8) pause_entry[pause_count] = cycle;
        if (!paused_test) error($sformatf("pause in cycle %0d of a test started without the pause bit",
                                          cycle - start_cycle));
        else if (pause_count >= 2) error($sformatf("pause %0d in cycle %0d of the test", pause_count + 1,
                                                   cycle - start_cycle));
`ifndef FAULT_NETLIST
        else if (pause_count == 0 && cycle - start_cycle != FIRST_PAUSE)
          error($sformatf("first pause in cycle %0d, expected %0d", cycle - start_cycle, FIRST_PAUSE));
        else if (pause_count == 1 && cycle != pause_exit[0] - 1 + ELEMENT_1_CYCLES + 1)
          error($sformatf("second pause in cycle %0d, expected %0d", cycle - start_cycle,
                          pause_exit[0] + ELEMENT_1_CYCLES - start_cycle));
`else
        else if (pause_count == 1 && cycle != pause_exit[0] + ELEMENT_1_CYCLES)
          error($sformatf("second pause %0d cycles after the first resume, expected %0d", cycle - pause_exit[0] + 1,
                          ELEMENT_1_CYCLES + 1));
`endif
        pause_count = pause_count + 1;
      end
      if (!now && paused_before) begin
        if (exit_count < 8) pause_exit[exit_count] = cycle;
        exit_count = exit_count + 1;
`ifdef FAULT_NETLIST
        if (exit_count <= 8)
          $display("pause %0d from core cycle %0d to %0d", exit_count, pause_entry[exit_count - 1], cycle - 1);
`else
        if (resume_cycle != cycle - 1)
          error($sformatf("pause ended in cycle %0d with no resume performed in cycle %0d", cycle - start_cycle,
                          cycle - 1 - start_cycle));
        else
          $display("resume performed in cycle %0d, paused reads 0 from cycle %0d", resume_cycle - start_cycle,
                   cycle - start_cycle);
`endif
      end
    end
    paused_before = now;
  end

  // Resumes forced on the register file's strobe for one core cycle, so that
  // they are performed in an exact cycle, which a write across the AXI
  // crossing cannot be.
  task automatic force_resume_cycle();
`ifdef FAULT_NETLIST
    $fatal(1, "a forced resume needs the sources");
`else
    force u_dut.mbist_resume = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    release u_dut.mbist_resume;
`endif
  endtask

  int hold [0:1] = '{0, 0};

  // The monitor counts a pause at the end of its first cycle, so the first
  // paused cycle is found here from paused itself, just after its edge.
  task automatic forced_resumes();
    bit was_paused;
    for (int pause = 0; pause < 2; pause++) begin
      was_paused = paused_now === 1'b1;
      forever begin
        @(posedge core_clk);
        #(DRIVE_DELAY_NS);
        if (paused_now === 1'b1 && !was_paused) break;
        was_paused = paused_now === 1'b1;
      end
      repeat (hold[pause]) begin
        @(posedge core_clk);
        #(DRIVE_DELAY_NS);
      end
      force_resume_cycle();
    end
  endtask

  task automatic early_resume(input int cycle);
    do begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
    end while (!(start_cycle >= 0 && longint'(core_cycle) == start_cycle + cycle));
    force_resume_cycle();
  endtask

  // Access counts of the model, taken before the start and after done.
  longint unsigned accesses_before [0:MACROS-1];
  longint unsigned paused_before_test [0:MACROS-1];

  task automatic take_counts();
    for (int macro = 0; macro < MACROS; macro++) begin
      accesses_before[macro] = fault_sram_count::accesses[macro];
      paused_before_test[macro] = fault_sram_count::paused_accesses[macro];
    end
  endtask

  task automatic check_counts();
    longint unsigned made;
    longint unsigned while_paused;
    for (int macro = 0; macro < MACROS; macro++) begin
      made = fault_sram_count::accesses[macro] - accesses_before[macro];
      while_paused = fault_sram_count::paused_accesses[macro] - paused_before_test[macro];
      $display("macro %0d: %0d accesses, %0d while paused", macro, made, while_paused);
      if (made != ACCESSES) error($sformatf("macro %0d made %0d accesses, expected %0d", macro, made, ACCESSES));
      if (while_paused != 0) error($sformatf("macro %0d made %0d accesses while paused", macro, while_paused));
    end
  endtask

  // One test from its start to done. A pause is resumed through the register
  // port once it has lasted its hold, or by the forced strobe with
  // +force_resume. A pause that the test should not have is reported by the
  // monitor and resumed at once, so that the test ends.
  bit force_resume = 1'b0;
  int early_resume_cycle = -1;

  task automatic run_test(input bit pause, input bit first_refusals, input bit check_window, output bit done_seen);
    logic [31:0] status;
    logic [1:0] resp;
    longint unsigned start_taken;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    longint unsigned last_busy_cycle;
    longint unsigned done_answer;
    bit busy_seen;
    int resumed;
    int current;
    longint wait_cycles;

    monitor_clear(pause);
    axi_write(REG_MBIST_CTRL, pause ? 32'h3 : 32'h1, resp, start_taken);
    if (resp !== RESP_OKAY) error($sformatf("start answered %b", resp));
    if (pause && force_resume) fork forced_resumes(); join_none
    if (early_resume_cycle >= 0) fork early_resume(early_resume_cycle); join_none

    done_seen = 1'b0;
    busy_seen = !first_refusals;
    resumed = -1;
    last_busy_cycle = start_taken;
    done_answer = start_taken;
    for (int poll = 0; poll < POLL_LIMIT && !done_seen; poll++) begin
      // the pause under way, once the monitor has counted it
      current = pause_count - 1;
      if (paused_now === 1'b1 && paused_before && exit_count < pause_count && current > resumed) begin
        wait_cycles = !pause || current >= 2 ? 0 : force_resume ? hold[current] + 300 : hold[current];
        if (longint'(core_cycle) >= pause_entry[current < 8 ? current : 7] + wait_cycles) begin
          if (pause && current == 0 && !force_resume && hold[0] >= 200) begin
            // refusals while paused
            write_expect(REG_MBIST_CTRL, 32'h5, RESP_SLVERR, "start with resume while paused");
            read_expect(REG_MBIST_STATUS, 32'h5, RESP_OKAY, "status while paused");
            read_expect(REG_TABLE1, 32'd0, RESP_SLVERR, "table read while paused");
          end
          write_expect(REG_MBIST_CTRL, 32'h4, RESP_OKAY, "resume");
          resumed = current;
          continue;
        end
      end
      axi_read(REG_MBIST_STATUS, status, resp, taken_cycle, answer_cycle);
      if (resp !== RESP_OKAY) error($sformatf("status poll answered %b", resp));
      if (status[2] && !status[0]) error("paused without busy");
      if (status[1]) begin
        done_seen = 1'b1;
        done_answer = answer_cycle;
        if (status[0]) error("busy and done read together");
      end else begin
        last_busy_cycle = taken_cycle;
        if (!status[0]) error($sformatf("neither busy nor done %0d cycles after the start", taken_cycle - start_taken));
        if (!busy_seen) begin
          // refusals while the test runs
          busy_seen = 1'b1;
          read_expect(REG_TABLE0, 32'd0, RESP_SLVERR, "table read during the test");
          write_expect(REG_CONTROL, 32'd1, RESP_SLVERR, "run set during the test");
          read_expect(REG_CONTROL, 32'd0, RESP_OKAY, "control after a refused run");
          write_expect(REG_MBIST_CTRL, 32'd1, RESP_SLVERR, "start during the test");
        end
      end
    end
    monitor_on = 1'b0;
    if (!done_seen) begin
      error("done not seen");
      return;
    end

    // done's timing, from the polls on either side of it
    if (check_window) begin
      if (done_answer - start_taken < TEST_CYCLES)
        error($sformatf("done read %0d core cycles after the start, before %0d", done_answer - start_taken, TEST_CYCLES));
      if (last_busy_cycle - start_taken > TEST_CYCLES + START_CROSSING_CYCLES)
        error($sformatf("busy read %0d core cycles after the start, later than %0d", last_busy_cycle - start_taken,
                        TEST_CYCLES + START_CROSSING_CYCLES));
      $display("done between core cycles %0d and %0d after the start", last_busy_cycle - start_taken,
               done_answer - start_taken);
    end

    if (pause && pause_count < 2) error($sformatf("%0d pauses in a test started with the pause bit", pause_count));

`ifndef FAULT_NETLIST
    // done in its exact cycle
    if (start_cycle < 0) begin
      error("start not performed");
    end else if (!pause || pause_count >= 2) begin
      longint expected;
      expected = pause ? pause_exit[1] - 1 + AFTER_SECOND_RESUME : start_cycle + TEST_CYCLES;
      if (done_cycle != expected)
        error($sformatf("done reads 1 from cycle %0d, expected %0d", done_cycle - start_cycle, expected - start_cycle));
      else if (pause)
        $display("done from cycle %0d, R1 %0d R2 %0d", done_cycle - start_cycle, pause_exit[0] - 1 - start_cycle,
                 pause_exit[1] - 1 - start_cycle);
      else
        $display("done from cycle %0d", done_cycle - start_cycle);
    end
`endif
  endtask

  // core reset during the first pause of a paused test
  task automatic reset_in_pause();
    bit seen;
    monitor_clear(1'b1);
    write_expect(REG_MBIST_CTRL, 32'h3, RESP_OKAY, "start before the core reset");
    seen = 1'b0;
    for (int cycle = 0; cycle < 4000 && !seen; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      seen = paused_now === 1'b1;
    end
    if (!seen) error("no pause before the core reset");
    repeat (100) @(posedge core_clk);
    monitor_on = 1'b0;
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #3.3;
    core_rst_n = 1'b1;
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    if (paused_now !== 1'b0) error($sformatf("paused is %b after the core reset", paused_now));
    read_expect(REG_MBIST_STATUS, 32'd0, RESP_OKAY, "status after a core reset in a pause");
    read_expect(REG_MBIST_FAIL, 32'd0, RESP_OKAY, "fail word after a core reset in a pause");
    wait_state(STATE_HELD);
  endtask

  // case
  initial begin : run_case
    logic [3:0] expected_fail_bits;
    logic [31:0] expected_fail_word;
    logic [31:0] expected_status;
    logic [31:0] status;
    logic [31:0] fail_word;
    logic [1:0] resp;
    longint unsigned taken_cycle;
    longint unsigned answer_cycle;
    bit done_seen;
    bit pause;
    bit check_contents;
    bit check_accesses;
    string hold_text;

    void'($value$plusargs("case=%s", case_name));
    expected_fail_bits = 4'h0;
    expected_fail_word = 32'h0;
    void'($value$plusargs("expect_fail_bits=%h", expected_fail_bits));
    void'($value$plusargs("expect_fail_word=%h", expected_fail_word));
    check_contents = $test$plusargs("contents");
    check_accesses = $test$plusargs("expect_accesses");
    pause = $test$plusargs("pause");
    force_resume = $test$plusargs("force_resume");
    void'($value$plusargs("early_resume=%d", early_resume_cycle));
    if ($value$plusargs("hold=%s", hold_text)) begin
      if ($sscanf(hold_text, "%d:%d", hold[0], hold[1]) != 2 || hold[0] < 0 || hold[1] < 0)
        $fatal(1, "+hold=%s needs two cycle counts", hold_text);
    end
    expected_status = {24'd0, expected_fail_bits, 2'b00, 2'b10};

    // reset, released away from the clock edges
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #5.1;
    axi_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);

    read_expect(REG_MBIST_STATUS, 32'd0, RESP_OKAY, "status after reset");
    read_expect(REG_MBIST_FAIL, 32'd0, RESP_OKAY, "fail word after reset");

    // a start outside HELD is refused
    write_expect(REG_CONTROL, 32'd1, RESP_OKAY, "run set");
    wait_state(STATE_WAIT_START);
    write_expect(REG_MBIST_CTRL, 32'd1, RESP_SLVERR, "start in WAIT_START");
    read_expect(REG_MBIST_STATUS, 32'd0, RESP_OKAY, "status after a refused start");
    write_expect(REG_CONTROL, 32'd0, RESP_OKAY, "run clear");
    wait_state(STATE_HELD);

    // a resume in HELD has no effect
    write_expect(REG_MBIST_CTRL, 32'h4, RESP_OKAY, "resume in HELD");
    read_expect(REG_MBIST_STATUS, 32'd0, RESP_OKAY, "status after a resume in HELD");

    if ($test$plusargs("core_reset_in_pause")) reset_in_pause();

    take_counts();
    run_test(pause, 1'b1, !pause, done_seen);

    // result
    axi_read(REG_MBIST_STATUS, status, resp, taken_cycle, answer_cycle);
    axi_read(REG_MBIST_FAIL, fail_word, resp, taken_cycle, answer_cycle);
    $display("case %s: expected status %h fail %h (%s)", case_name, expected_status, expected_fail_word,
             describe(expected_fail_word));
    $display("case %s: seen     status %h fail %h (%s)", case_name, status, fail_word, describe(fail_word));
    if (status !== expected_status) error("MBIST_STATUS differs");
    if (fail_word !== expected_fail_word) error("MBIST_FAIL differs");
    if (check_accesses) check_counts();

    // a start without the pause bit after a paused test runs without a pause
    if ($test$plusargs("restart")) begin
      early_resume_cycle = -1;
      run_test(1'b0, 1'b0, 1'b1, done_seen);
      read_expect(REG_MBIST_STATUS, 32'h2, RESP_OKAY, "status after the second test");
      read_expect(REG_MBIST_FAIL, 32'd0, RESP_OKAY, "fail word after the second test");
    end

    // With fault-free tables, the words read hold the checkerboard's value 0
    // and the register port reaches the tables again.
    if (check_contents) begin
      for (int address = 0; address < 8; address++) begin
        read_expect(REG_TABLE0 + 13'(4 * address), checkerboard_zero(address), RESP_OKAY, "table 0 after the test");
        read_expect(REG_TABLE1 + 13'(4 * (504 + address)), checkerboard_zero(504 + address), RESP_OKAY,
                    "table 1 after the test");
      end
      write_expect(REG_TABLE0 + 13'(4 * 9), 32'h1234_5678, RESP_OKAY, "table 0 write after the test");
      write_expect(REG_TABLE1 + 13'(4 * 300), 32'h9abc_def0, RESP_OKAY, "table 1 write after the test");
      read_expect(REG_TABLE0 + 13'(4 * 9), 32'h1234_5678, RESP_OKAY, "table 0 read back");
      read_expect(REG_TABLE1 + 13'(4 * 300), 32'h9abc_def0, RESP_OKAY, "table 1 read back");
    end

    if (errors == 0) begin
      $display("FAULT CASE PASS %s", case_name);
      $finish;
    end else begin
      $display("FAULT CASE FAIL %s (%0d errors)", case_name, errors);
      $fatal(1, "fault case failed");
    end
  end

  // watchdog, long enough for two tests and both holds
  initial begin
    longint limit;
    string hold_text;
    int first;
    int second;
    limit = 4 * TEST_CYCLES + 20000;
    if ($value$plusargs("hold=%s", hold_text) && $sscanf(hold_text, "%d:%d", first, second) == 2)
      limit = limit + 2 * (first + second);
    #(real'(limit) * CORE_PERIOD_PS / 1000.0);
    $display("FAULT CASE FAIL %s (no verdict)", case_name);
    $fatal(1, "fault bench timed out");
  end

endmodule
