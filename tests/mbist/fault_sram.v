`timescale 1ns / 1ps

// Access counts of the four macros, and the sequencer's paused flag, which a
// bench that can see it copies in so that the accesses during a pause are
// counted apart.
package fault_sram_count;
  bit paused = 1'b0;
  longint unsigned accesses [0:3] = '{default: 0};
  longint unsigned paused_accesses [0:3] = '{default: 0};
endpackage

// Simulation model of RM_IHPSG13_1P_512x32_c2_bm_bist with injected faults,
// compiled in place of the kit's model for the fault run only. The function
// pins behave as the kit's model does. The A_BIST_* pins are tied inactive in
// the design and are not modelled, so A_BIST_EN high stops the run.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  // fault kinds
  localparam integer STUCK_0 = 1;
  localparam integer STUCK_1 = 2;
  localparam integer NO_RISE = 3;
  localparam integer NO_FALL = 4;
  localparam integer RISE_SET = 5;
  localparam integer RISE_CLEAR = 6;
  localparam integer RISE_FLIP = 7;
  localparam integer FALL_SET = 8;
  localparam integer FALL_CLEAR = 9;
  localparam integer FALL_FLIP = 10;
  localparam integer ALSO_WRITE = 11;
  localparam integer WRITE_OTHER = 12;
  localparam integer READ_OTHER = 13;
  localparam integer RETAIN_0 = 14;
  localparam integer RETAIN_1 = 15;

  localparam integer MAX_FAULTS = 4;

  reg [31:0] memory [0:511];
  reg [31:0] read_word;

  integer fault_count;
  integer fault_kind [0:MAX_FAULTS-1];
  integer fault_address [0:MAX_FAULTS-1];
  integer fault_bit [0:MAX_FAULTS-1];
  integer fault_other_address [0:MAX_FAULTS-1];
  integer fault_other_bit [0:MAX_FAULTS-1];
  longint fault_time [0:MAX_FAULTS-1];
  longint unwritten [0:MAX_FAULTS-1];

  assign A_DOUT = read_word;

  // macro number from the instance path
  function automatic bit ends_with(input string text, input string tail);
    if (text.len() < tail.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // A netlist's instance names are escaped, so the path is compared without
  // backslashes and spaces.
  function automatic integer macro_number(input string given);
    string path;
    path = "";
    for (int index = 0; index < given.len(); index++) begin
      if (given[index] != "\\" && given[index] != " ") path = {path, given.substr(index, index)};
    end
    if (ends_with(path, "u_delay.u_bank_even.u_macro")) return 0;
    if (ends_with(path, "u_delay.u_bank_odd.u_macro")) return 1;
    if (ends_with(path, "u_fraction.u_table_0.u_macro")) return 2;
    if (ends_with(path, "u_fraction.u_table_1.u_macro")) return 3;
    return -1;
  endfunction

  function automatic integer kind_of(input string name);
    case (name)
      "stuck0": return STUCK_0;
      "stuck1": return STUCK_1;
      "no_rise": return NO_RISE;
      "no_fall": return NO_FALL;
      "rise_set": return RISE_SET;
      "rise_clear": return RISE_CLEAR;
      "rise_flip": return RISE_FLIP;
      "fall_set": return FALL_SET;
      "fall_clear": return FALL_CLEAR;
      "fall_flip": return FALL_FLIP;
      "also_write": return ALSO_WRITE;
      "write_other": return WRITE_OTHER;
      "read_other": return READ_OTHER;
      "retain0": return RETAIN_0;
      "retain1": return RETAIN_1;
      default: return 0;
    endcase
  endfunction

  // one fault: kind:address:bit, kind:address:bit:address:bit for a coupling
  // (aggressor first), kind:address:address for the decoder,
  // kind:address:bit:cycles for a retention fault
  task automatic add_fault(input string path, input string text);
    integer colon;
    integer kind;
    integer count;
    integer wanted;
    integer values [0:3];
    string name;
    string numbers;
    string written;

    colon = -1;
    for (int index = 0; index < text.len(); index++) begin
      if (colon < 0 && text[index] == ":") colon = index;
    end
    if (colon <= 0) $fatal(1, "%s: fault '%s' has no kind", path, text);
    name = text.substr(0, colon - 1);
    kind = kind_of(name);
    if (kind == 0) $fatal(1, "%s: unknown fault kind '%s'", path, name);
    for (int index = 0; index < 4; index++) values[index] = -1;
    numbers = text.substr(colon + 1, text.len() - 1);
    wanted = kind >= RISE_SET && kind <= FALL_FLIP ? 4 : kind >= RETAIN_0 ? 3 : 2;
    if (wanted == 4) begin
      count = $sscanf(numbers, "%d:%d:%d:%d", values[0], values[1], values[2], values[3]);
      written = $sformatf("%0d:%0d:%0d:%0d", values[0], values[1], values[2], values[3]);
    end else if (wanted == 3) begin
      count = $sscanf(numbers, "%d:%d:%d", values[0], values[1], values[2]);
      written = $sformatf("%0d:%0d:%0d", values[0], values[1], values[2]);
    end else begin
      count = $sscanf(numbers, "%d:%d", values[0], values[1]);
      written = $sformatf("%0d:%0d", values[0], values[1]);
    end
    if (count != wanted || written != numbers) $fatal(1, "%s: fault '%s' needs %0d numbers", path, text, wanted);
    for (int index = 0; index < wanted; index++) begin
      if (values[index] < 0) $fatal(1, "%s: fault '%s' is outside the array", path, text);
    end
    if (fault_count == MAX_FAULTS) $fatal(1, "%s: more than %0d faults", path, MAX_FAULTS);

    fault_kind[fault_count] = kind;
    fault_address[fault_count] = values[0];
    fault_time[fault_count] = kind >= RETAIN_0 ? values[2] : 0;
    unwritten[fault_count] = 0;
    if (kind >= RETAIN_0) begin
      fault_bit[fault_count] = values[1];
      fault_other_address[fault_count] = 0;
      fault_other_bit[fault_count] = 0;
    end else if (kind >= ALSO_WRITE) begin
      fault_bit[fault_count] = 0;
      fault_other_address[fault_count] = values[1];
      fault_other_bit[fault_count] = 0;
    end else begin
      fault_bit[fault_count] = values[1];
      fault_other_address[fault_count] = kind >= RISE_SET ? values[2] : 0;
      fault_other_bit[fault_count] = kind >= RISE_SET ? values[3] : 0;
    end
    if (fault_address[fault_count] > 511 || fault_other_address[fault_count] > 511 ||
        fault_bit[fault_count] > 31 || fault_other_bit[fault_count] > 31)
      $fatal(1, "%s: fault '%s' is outside the array", path, text);
    $display("fault model: %s armed with %s", path, text);
    fault_count = fault_count + 1;
  endtask

  // +fault<macro>=FAULT[/FAULT...]. The array starts at zero, where the
  // kit's model starts unknown, so that a coupling's first writes are known.
  string instance_path;
  string faults_text;
  integer macro;
  integer first;
  bit found;

  initial begin
    fault_count = 0;
    for (int address = 0; address < 512; address++) memory[address] = 32'd0;
    instance_path = $sformatf("%m");
    macro = macro_number(instance_path);
    found = 1'b0;
    case (macro)
      0: found = $value$plusargs("fault0=%s", faults_text);
      1: found = $value$plusargs("fault1=%s", faults_text);
      2: found = $value$plusargs("fault2=%s", faults_text);
      3: found = $value$plusargs("fault3=%s", faults_text);
      default: $display("fault model: %s is not one of the four macros, no faults", instance_path);
    endcase
    if (found) begin
      first = 0;
      for (int index = 0; index <= faults_text.len(); index++) begin
        if (index == faults_text.len() || faults_text[index] == "/") begin
          if (index > first) add_fault(instance_path, faults_text.substr(first, index - 1));
          first = index + 1;
        end
      end
    end
    for (int number = 0; number < fault_count; number++) begin
      if (fault_kind[number] == STUCK_0) memory[fault_address[number]][fault_bit[number]] = 1'b0;
      if (fault_kind[number] == STUCK_1) memory[fault_address[number]][fault_bit[number]] = 1'b1;
    end
  end

  function automatic [31:0] hold_stuck(input integer address, input [31:0] word);
    hold_stuck = word;
    for (int number = 0; number < fault_count; number++) begin
      if (fault_address[number] == address && fault_kind[number] == STUCK_0) hold_stuck[fault_bit[number]] = 1'b0;
      if (fault_address[number] == address && fault_kind[number] == STUCK_1) hold_stuck[fault_bit[number]] = 1'b1;
    end
  endfunction

  // The selected words are written first, and the couplings that their
  // cells' transitions trigger then act on the victims.
  task automatic write_word(input integer address, input [31:0] data, input [31:0] mask);
    integer targets [0:1];
    integer target_count;
    bit triggered [0:MAX_FAULTS-1];
    reg [31:0] old_word;
    reg [31:0] new_word;
    integer victim;
    integer bit_index;

    targets[0] = address;
    target_count = 1;
    for (int number = 0; number < fault_count; number++) begin
      triggered[number] = 1'b0;
      if (fault_address[number] == address && fault_kind[number] == WRITE_OTHER) targets[0] = fault_other_address[number];
    end
    for (int number = 0; number < fault_count; number++) begin
      if (fault_address[number] == address && fault_kind[number] == ALSO_WRITE) begin
        targets[1] = fault_other_address[number];
        target_count = 2;
      end
    end

    for (int target = 0; target < target_count; target++) begin
      old_word = memory[targets[target]];
      new_word = (old_word & ~mask) | (data & mask);
      for (int number = 0; number < fault_count; number++) begin
        if (fault_address[number] == targets[target]) begin
          bit_index = fault_bit[number];
          case (fault_kind[number])
            NO_RISE: if (!old_word[bit_index]) new_word[bit_index] = 1'b0;
            NO_FALL: if (old_word[bit_index]) new_word[bit_index] = 1'b1;
            default: ;
          endcase
        end
      end
      new_word = hold_stuck(targets[target], new_word);
      for (int number = 0; number < fault_count; number++) begin
        if (fault_kind[number] >= RETAIN_0 && fault_address[number] == targets[target] && mask[fault_bit[number]])
          unwritten[number] = 0;
      end
      for (int number = 0; number < fault_count; number++) begin
        if (fault_address[number] == targets[target]) begin
          bit_index = fault_bit[number];
          case (fault_kind[number])
            RISE_SET, RISE_CLEAR, RISE_FLIP:
              if (!old_word[bit_index] && new_word[bit_index]) triggered[number] = 1'b1;
            FALL_SET, FALL_CLEAR, FALL_FLIP:
              if (old_word[bit_index] && !new_word[bit_index]) triggered[number] = 1'b1;
            default: ;
          endcase
        end
      end
      memory[targets[target]] = new_word;
    end

    for (int number = 0; number < fault_count; number++) begin
      if (triggered[number]) begin
        victim = fault_other_address[number];
        bit_index = fault_other_bit[number];
        case (fault_kind[number])
          RISE_SET, FALL_SET: memory[victim][bit_index] = 1'b1;
          RISE_CLEAR, FALL_CLEAR: memory[victim][bit_index] = 1'b0;
          default: memory[victim][bit_index] = !memory[victim][bit_index];
        endcase
        memory[victim] = hold_stuck(victim, memory[victim]);
      end
    end
  endtask

  function automatic [31:0] read_from(input integer address);
    integer source;
    source = address;
    for (int number = 0; number < fault_count; number++) begin
      if (fault_address[number] == address && fault_kind[number] == READ_OTHER) source = fault_other_address[number];
    end
    return memory[source];
  endfunction

  // A retention cell counts the A_CLK edges since it was last written and
  // takes its value at the edge that makes the count exceed T, ahead of that
  // edge's access. A_CLK is core_clk, never gated, so the count is in core
  // cycles. The decay triggers no coupling.
  task automatic decay();
    for (int number = 0; number < fault_count; number++) begin
      if (fault_kind[number] >= RETAIN_0) begin
        unwritten[number] = unwritten[number] + 1;
        if (unwritten[number] > fault_time[number])
          memory[fault_address[number]][fault_bit[number]] = fault_kind[number] == RETAIN_1;
      end
    end
  endtask

  // access counts, printed with +count_accesses
  longint unsigned access_count = 0;
  longint unsigned paused_access_count = 0;

  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1) begin
      access_count = access_count + 1;
      if (fault_sram_count::paused) paused_access_count = paused_access_count + 1;
      if (macro >= 0 && macro < 4) begin
        fault_sram_count::accesses[macro] = access_count;
        fault_sram_count::paused_accesses[macro] = paused_access_count;
      end
    end
  end

  final begin
    if ($test$plusargs("count_accesses"))
      $display("fault model: %s accesses %0d, while paused %0d", instance_path, access_count, paused_access_count);
  end

  // A write with REN returns the word as the array then holds it.
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1) $fatal(1, "%m: A_BIST_EN is not modelled");
    decay();
    if (A_MEN && A_WEN) begin
      write_word(A_ADDR, A_DIN, A_BM);
      if (A_REN) read_word <= read_from(A_ADDR);
    end else if (A_MEN && A_REN) begin
      read_word <= read_from(A_ADDR);
    end
  end

endmodule
