module chan_rotator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       d_valid,
  input  logic       d_drain,
  input  logic       d_frame_start,
  input  logic       d_run_start,
  input  logic [5:0] d_bin,
  input  logic [9:0] d_phase0,
  input  logic [9:0] d_phase1,
  input  logic [7:0] d_sample0,
  input  logic [7:0] d_sample1,
  output logic       r_valid,
  output logic       r_drain,
  output logic       r_frame_start,
  output logic       r_run_start,
  output logic [5:0] r_bin,
  output logic [7:0] r_lane0_i,
  output logic [7:0] r_lane0_q,
  output logic [7:0] r_lane1_i,
  output logic [7:0] r_lane1_q
);

  // quarter wave, round(127 * sin(2 * pi * i / 1024)) with ties away from zero
  function automatic logic [6:0] sine(input logic [8:0] index);
    case (index)
      9'd0: return 7'd0;
      9'd1: return 7'd1;
      9'd2: return 7'd2;
      9'd3: return 7'd2;
      9'd4: return 7'd3;
      9'd5: return 7'd4;
      9'd6: return 7'd5;
      9'd7: return 7'd5;
      9'd8: return 7'd6;
      9'd9: return 7'd7;
      9'd10: return 7'd8;
      9'd11: return 7'd9;
      9'd12: return 7'd9;
      9'd13: return 7'd10;
      9'd14: return 7'd11;
      9'd15: return 7'd12;
      9'd16: return 7'd12;
      9'd17: return 7'd13;
      9'd18: return 7'd14;
      9'd19: return 7'd15;
      9'd20: return 7'd16;
      9'd21: return 7'd16;
      9'd22: return 7'd17;
      9'd23: return 7'd18;
      9'd24: return 7'd19;
      9'd25: return 7'd19;
      9'd26: return 7'd20;
      9'd27: return 7'd21;
      9'd28: return 7'd22;
      9'd29: return 7'd22;
      9'd30: return 7'd23;
      9'd31: return 7'd24;
      9'd32: return 7'd25;
      9'd33: return 7'd26;
      9'd34: return 7'd26;
      9'd35: return 7'd27;
      9'd36: return 7'd28;
      9'd37: return 7'd29;
      9'd38: return 7'd29;
      9'd39: return 7'd30;
      9'd40: return 7'd31;
      9'd41: return 7'd32;
      9'd42: return 7'd32;
      9'd43: return 7'd33;
      9'd44: return 7'd34;
      9'd45: return 7'd35;
      9'd46: return 7'd35;
      9'd47: return 7'd36;
      9'd48: return 7'd37;
      9'd49: return 7'd38;
      9'd50: return 7'd38;
      9'd51: return 7'd39;
      9'd52: return 7'd40;
      9'd53: return 7'd41;
      9'd54: return 7'd41;
      9'd55: return 7'd42;
      9'd56: return 7'd43;
      9'd57: return 7'd44;
      9'd58: return 7'd44;
      9'd59: return 7'd45;
      9'd60: return 7'd46;
      9'd61: return 7'd46;
      9'd62: return 7'd47;
      9'd63: return 7'd48;
      9'd64: return 7'd49;
      9'd65: return 7'd49;
      9'd66: return 7'd50;
      9'd67: return 7'd51;
      9'd68: return 7'd51;
      9'd69: return 7'd52;
      9'd70: return 7'd53;
      9'd71: return 7'd54;
      9'd72: return 7'd54;
      9'd73: return 7'd55;
      9'd74: return 7'd56;
      9'd75: return 7'd56;
      9'd76: return 7'd57;
      9'd77: return 7'd58;
      9'd78: return 7'd58;
      9'd79: return 7'd59;
      9'd80: return 7'd60;
      9'd81: return 7'd61;
      9'd82: return 7'd61;
      9'd83: return 7'd62;
      9'd84: return 7'd63;
      9'd85: return 7'd63;
      9'd86: return 7'd64;
      9'd87: return 7'd65;
      9'd88: return 7'd65;
      9'd89: return 7'd66;
      9'd90: return 7'd67;
      9'd91: return 7'd67;
      9'd92: return 7'd68;
      9'd93: return 7'd69;
      9'd94: return 7'd69;
      9'd95: return 7'd70;
      9'd96: return 7'd71;
      9'd97: return 7'd71;
      9'd98: return 7'd72;
      9'd99: return 7'd72;
      9'd100: return 7'd73;
      9'd101: return 7'd74;
      9'd102: return 7'd74;
      9'd103: return 7'd75;
      9'd104: return 7'd76;
      9'd105: return 7'd76;
      9'd106: return 7'd77;
      9'd107: return 7'd78;
      9'd108: return 7'd78;
      9'd109: return 7'd79;
      9'd110: return 7'd79;
      9'd111: return 7'd80;
      9'd112: return 7'd81;
      9'd113: return 7'd81;
      9'd114: return 7'd82;
      9'd115: return 7'd82;
      9'd116: return 7'd83;
      9'd117: return 7'd84;
      9'd118: return 7'd84;
      9'd119: return 7'd85;
      9'd120: return 7'd85;
      9'd121: return 7'd86;
      9'd122: return 7'd86;
      9'd123: return 7'd87;
      9'd124: return 7'd88;
      9'd125: return 7'd88;
      9'd126: return 7'd89;
      9'd127: return 7'd89;
      9'd128: return 7'd90;
      9'd129: return 7'd90;
      9'd130: return 7'd91;
      9'd131: return 7'd91;
      9'd132: return 7'd92;
      9'd133: return 7'd93;
      9'd134: return 7'd93;
      9'd135: return 7'd94;
      9'd136: return 7'd94;
      9'd137: return 7'd95;
      9'd138: return 7'd95;
      9'd139: return 7'd96;
      9'd140: return 7'd96;
      9'd141: return 7'd97;
      9'd142: return 7'd97;
      9'd143: return 7'd98;
      9'd144: return 7'd98;
      9'd145: return 7'd99;
      9'd146: return 7'd99;
      9'd147: return 7'd100;
      9'd148: return 7'd100;
      9'd149: return 7'd101;
      9'd150: return 7'd101;
      9'd151: return 7'd102;
      9'd152: return 7'd102;
      9'd153: return 7'd102;
      9'd154: return 7'd103;
      9'd155: return 7'd103;
      9'd156: return 7'd104;
      9'd157: return 7'd104;
      9'd158: return 7'd105;
      9'd159: return 7'd105;
      9'd160: return 7'd106;
      9'd161: return 7'd106;
      9'd162: return 7'd106;
      9'd163: return 7'd107;
      9'd164: return 7'd107;
      9'd165: return 7'd108;
      9'd166: return 7'd108;
      9'd167: return 7'd109;
      9'd168: return 7'd109;
      9'd169: return 7'd109;
      9'd170: return 7'd110;
      9'd171: return 7'd110;
      9'd172: return 7'd111;
      9'd173: return 7'd111;
      9'd174: return 7'd111;
      9'd175: return 7'd112;
      9'd176: return 7'd112;
      9'd177: return 7'd112;
      9'd178: return 7'd113;
      9'd179: return 7'd113;
      9'd180: return 7'd113;
      9'd181: return 7'd114;
      9'd182: return 7'd114;
      9'd183: return 7'd114;
      9'd184: return 7'd115;
      9'd185: return 7'd115;
      9'd186: return 7'd115;
      9'd187: return 7'd116;
      9'd188: return 7'd116;
      9'd189: return 7'd116;
      9'd190: return 7'd117;
      9'd191: return 7'd117;
      9'd192: return 7'd117;
      9'd193: return 7'd118;
      9'd194: return 7'd118;
      9'd195: return 7'd118;
      9'd196: return 7'd118;
      9'd197: return 7'd119;
      9'd198: return 7'd119;
      9'd199: return 7'd119;
      9'd200: return 7'd120;
      9'd201: return 7'd120;
      9'd202: return 7'd120;
      9'd203: return 7'd120;
      9'd204: return 7'd121;
      9'd205: return 7'd121;
      9'd206: return 7'd121;
      9'd207: return 7'd121;
      9'd208: return 7'd122;
      9'd209: return 7'd122;
      9'd210: return 7'd122;
      9'd211: return 7'd122;
      9'd212: return 7'd122;
      9'd213: return 7'd123;
      9'd214: return 7'd123;
      9'd215: return 7'd123;
      9'd216: return 7'd123;
      9'd217: return 7'd123;
      9'd218: return 7'd124;
      9'd219: return 7'd124;
      9'd220: return 7'd124;
      9'd221: return 7'd124;
      9'd222: return 7'd124;
      9'd223: return 7'd124;
      9'd224: return 7'd125;
      9'd225: return 7'd125;
      9'd226: return 7'd125;
      9'd227: return 7'd125;
      9'd228: return 7'd125;
      9'd229: return 7'd125;
      9'd230: return 7'd125;
      9'd231: return 7'd126;
      9'd232: return 7'd126;
      9'd233: return 7'd126;
      9'd234: return 7'd126;
      9'd235: return 7'd126;
      9'd236: return 7'd126;
      9'd237: return 7'd126;
      9'd238: return 7'd126;
      9'd239: return 7'd126;
      9'd240: return 7'd126;
      9'd241: return 7'd126;
      9'd242: return 7'd127;
      9'd243: return 7'd127;
      9'd244: return 7'd127;
      9'd245: return 7'd127;
      9'd246: return 7'd127;
      9'd247: return 7'd127;
      9'd248: return 7'd127;
      9'd249: return 7'd127;
      9'd250: return 7'd127;
      9'd251: return 7'd127;
      9'd252: return 7'd127;
      9'd253: return 7'd127;
      9'd254: return 7'd127;
      9'd255: return 7'd127;
      9'd256: return 7'd127;
      default: return 7'd0;
    endcase
  endfunction

  // cosine in 7:0 and sine in 15:8 of exp(-j 2 pi k / 1024)
  function automatic logic [15:0] phasor(input logic [9:0] k);
    logic [6:0] direct;
    logic [6:0] mirror;
    logic [7:0] cos_mag;
    logic [7:0] sin_mag;
    logic [7:0] c;
    logic [7:0] s;
    direct = sine({1'b0, k[7:0]});
    mirror = sine(9'd256 - {1'b0, k[7:0]});
    cos_mag = {1'b0, k[8] ? direct : mirror};
    sin_mag = {1'b0, k[8] ? mirror : direct};
    c = (k[9] ^ k[8]) ? -cos_mag : cos_mag;
    s = k[9] ? sin_mag : -sin_mag;
    return {s, c};
  endfunction

  // rne(x / 8) and saturation to 8 bits
  function automatic logic [7:0] scale(input logic [11:0] x);
    logic       round_up;
    logic [8:0] rounded;
    round_up = x[2] & (x[1] | x[0] | x[3]);
    rounded = x[11:3] + {8'd0, round_up};
    if (rounded[8] != rounded[7]) begin
      return {rounded[8], {7{~rounded[8]}}};
    end
    return rounded[7:0];
  endfunction

  // {q, i} of the sample {q, i} times the phasor {s, c}
  function automatic logic [15:0] rotate(input logic [7:0] sample, input logic [15:0] phasor_cs);
    logic signed [3:0]  xi;
    logic signed [3:0]  xq;
    logic signed [7:0]  c;
    logic signed [7:0]  s;
    logic signed [11:0] yi;
    logic signed [11:0] yq;
    xi = sample[3:0];
    xq = sample[7:4];
    c = phasor_cs[7:0];
    s = phasor_cs[15:8];
    yi = xi * c - xq * s;
    yq = xi * s + xq * c;
    return {scale(yq), scale(yi)};
  endfunction

  // phasor lookup
  logic        table_valid;
  logic        table_drain;
  logic        table_frame_start;
  logic        table_run_start;
  logic [5:0]  table_bin;
  logic [7:0]  table_sample0;
  logic [7:0]  table_sample1;
  logic [15:0] table_phasor0;
  logic [15:0] table_phasor1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_drain <= 1'b0;
      table_frame_start <= 1'b0;
      table_run_start <= 1'b0;
    end else begin
      table_valid <= d_valid;
      if (d_valid) begin
        table_drain <= d_drain;
        table_frame_start <= d_frame_start;
        table_run_start <= d_run_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      table_bin <= d_bin;
      table_sample0 <= d_sample0;
      table_sample1 <= d_sample1;
      table_phasor0 <= phasor(d_phase0);
      table_phasor1 <= phasor(d_phase1);
    end
  end

  // multiply, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_drain <= 1'b0;
      r_frame_start <= 1'b0;
      r_run_start <= 1'b0;
    end else begin
      r_valid <= table_valid;
      if (table_valid) begin
        r_drain <= table_drain;
        r_frame_start <= table_frame_start;
        r_run_start <= table_run_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      r_bin <= table_bin;
      {r_lane0_q, r_lane0_i} <= rotate(table_sample0, table_phasor0);
      {r_lane1_q, r_lane1_i} <= rotate(table_sample1, table_phasor1);
    end
  end

endmodule
