// Start and step of one scanline from the tile's angle and pitch. The sine comes from a
// quarter-wave table, once for the angle and once for the angle plus a quarter turn. The pitch
// product is formed in two nibble steps and the line offset in a third, so no stage holds more
// than a 4-bit by 16-bit product. A request takes seven cycles, one at a time.
module bcr_line_setup (
  input  logic               clk,
  input  logic               rst,
  input  logic               setup_valid,
  input  logic [9:0]         setup_angle,
  input  logic [7:0]         setup_pitch,
  input  logic [3:0]         setup_line,
  output logic               result_valid,
  output logic signed [19:0] start_x,
  output logic signed [19:0] start_y,
  output logic signed [11:0] step_x,
  output logic signed [11:0] step_y
);

  localparam logic signed [19:0] ORIGIN = 20'sd65024;

  logic [2:0]         phase;
  logic [9:0]         angle_q;
  logic [7:0]         pitch_q;
  logic signed [4:0]  offset_q;
  logic [9:0]         table_angle;
  logic signed [11:0] table_sine;
  logic signed [11:0] sine_q;
  logic signed [11:0] cosine_q;
  logic signed [11:0] normal_x;
  logic signed [19:0] product_x;
  logic signed [19:0] product_y;
  logic signed [19:0] nibble_x;
  logic signed [19:0] nibble_y;
  logic signed [19:0] shift_x;
  logic signed [19:0] shift_y;

  // phase 0 idle, 1 sine, 2 cosine, 3 and 4 pitch product, 5 line offset, 6 start
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (setup_valid) begin
      phase <= 3'd1;
    end else if (phase == 3'd6) begin
      phase <= '0;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= phase == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_valid) begin
      angle_q <= setup_angle;
      pitch_q <= setup_pitch;
      offset_q <= 5'(setup_line) - 5'sd7;
    end
  end

  // sine table, shared by both lookups
  assign table_angle = (phase == 3'd1) ? angle_q : angle_q + 10'd256;

  always_comb begin
    case (table_angle[9:8])
      2'd0: table_sine = 12'(quarter_sine({1'b0, table_angle[7:0]}));
      2'd1: table_sine = 12'(quarter_sine(9'd256 - {1'b0, table_angle[7:0]}));
      2'd2: table_sine = -12'(quarter_sine({1'b0, table_angle[7:0]}));
      default: table_sine = -12'(quarter_sine(9'd256 - {1'b0, table_angle[7:0]}));
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      sine_q <= table_sine;
    end
    if (phase == 3'd2) begin
      cosine_q <= table_sine;
    end
  end

  // pitch times the normal (-sin, cos), low nibble then high nibble
  assign normal_x = -sine_q;
  assign nibble_x = (phase == 3'd3) ? 20'(normal_x * $signed({1'b0, pitch_q[3:0]})) : 20'(normal_x * $signed({1'b0, pitch_q[7:4]})) <<< 4;
  assign nibble_y = (phase == 3'd3) ? 20'(cosine_q * $signed({1'b0, pitch_q[3:0]})) : 20'(cosine_q * $signed({1'b0, pitch_q[7:4]})) <<< 4;

  // line offset (k - 7) times the pitch step
  assign shift_x = product_x >>> 4;
  assign shift_y = product_y >>> 4;

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      product_x <= nibble_x;
      product_y <= nibble_y;
    end else if (phase == 3'd4) begin
      product_x <= product_x + nibble_x;
      product_y <= product_y + nibble_y;
    end else if (phase == 3'd5) begin
      product_x <= 20'(shift_x * offset_q);
      product_y <= 20'(shift_y * offset_q);
    end
  end

  // start = origin + offset - 90 * direction
  always_ff @(posedge clk) begin
    if (phase == 3'd6) begin
      start_x <= ORIGIN + product_x - 20'(cosine_q * 12'sd90);
      start_y <= ORIGIN + product_y - 20'(sine_q * 12'sd90);
      step_x <= cosine_q;
      step_y <= sine_q;
    end
  end

  // round(1024 * sin(2 pi i / 1024)) for i = 0..256
  function automatic logic [10:0] quarter_sine(input logic [8:0] index);
    case (index)
      9'd0: quarter_sine = 11'd0;
      9'd1: quarter_sine = 11'd6;
      9'd2: quarter_sine = 11'd13;
      9'd3: quarter_sine = 11'd19;
      9'd4: quarter_sine = 11'd25;
      9'd5: quarter_sine = 11'd31;
      9'd6: quarter_sine = 11'd38;
      9'd7: quarter_sine = 11'd44;
      9'd8: quarter_sine = 11'd50;
      9'd9: quarter_sine = 11'd57;
      9'd10: quarter_sine = 11'd63;
      9'd11: quarter_sine = 11'd69;
      9'd12: quarter_sine = 11'd75;
      9'd13: quarter_sine = 11'd82;
      9'd14: quarter_sine = 11'd88;
      9'd15: quarter_sine = 11'd94;
      9'd16: quarter_sine = 11'd100;
      9'd17: quarter_sine = 11'd107;
      9'd18: quarter_sine = 11'd113;
      9'd19: quarter_sine = 11'd119;
      9'd20: quarter_sine = 11'd125;
      9'd21: quarter_sine = 11'd132;
      9'd22: quarter_sine = 11'd138;
      9'd23: quarter_sine = 11'd144;
      9'd24: quarter_sine = 11'd150;
      9'd25: quarter_sine = 11'd156;
      9'd26: quarter_sine = 11'd163;
      9'd27: quarter_sine = 11'd169;
      9'd28: quarter_sine = 11'd175;
      9'd29: quarter_sine = 11'd181;
      9'd30: quarter_sine = 11'd187;
      9'd31: quarter_sine = 11'd194;
      9'd32: quarter_sine = 11'd200;
      9'd33: quarter_sine = 11'd206;
      9'd34: quarter_sine = 11'd212;
      9'd35: quarter_sine = 11'd218;
      9'd36: quarter_sine = 11'd224;
      9'd37: quarter_sine = 11'd230;
      9'd38: quarter_sine = 11'd237;
      9'd39: quarter_sine = 11'd243;
      9'd40: quarter_sine = 11'd249;
      9'd41: quarter_sine = 11'd255;
      9'd42: quarter_sine = 11'd261;
      9'd43: quarter_sine = 11'd267;
      9'd44: quarter_sine = 11'd273;
      9'd45: quarter_sine = 11'd279;
      9'd46: quarter_sine = 11'd285;
      9'd47: quarter_sine = 11'd291;
      9'd48: quarter_sine = 11'd297;
      9'd49: quarter_sine = 11'd303;
      9'd50: quarter_sine = 11'd309;
      9'd51: quarter_sine = 11'd315;
      9'd52: quarter_sine = 11'd321;
      9'd53: quarter_sine = 11'd327;
      9'd54: quarter_sine = 11'd333;
      9'd55: quarter_sine = 11'd339;
      9'd56: quarter_sine = 11'd345;
      9'd57: quarter_sine = 11'd351;
      9'd58: quarter_sine = 11'd357;
      9'd59: quarter_sine = 11'd363;
      9'd60: quarter_sine = 11'd369;
      9'd61: quarter_sine = 11'd374;
      9'd62: quarter_sine = 11'd380;
      9'd63: quarter_sine = 11'd386;
      9'd64: quarter_sine = 11'd392;
      9'd65: quarter_sine = 11'd398;
      9'd66: quarter_sine = 11'd403;
      9'd67: quarter_sine = 11'd409;
      9'd68: quarter_sine = 11'd415;
      9'd69: quarter_sine = 11'd421;
      9'd70: quarter_sine = 11'd426;
      9'd71: quarter_sine = 11'd432;
      9'd72: quarter_sine = 11'd438;
      9'd73: quarter_sine = 11'd443;
      9'd74: quarter_sine = 11'd449;
      9'd75: quarter_sine = 11'd455;
      9'd76: quarter_sine = 11'd460;
      9'd77: quarter_sine = 11'd466;
      9'd78: quarter_sine = 11'd472;
      9'd79: quarter_sine = 11'd477;
      9'd80: quarter_sine = 11'd483;
      9'd81: quarter_sine = 11'd488;
      9'd82: quarter_sine = 11'd494;
      9'd83: quarter_sine = 11'd499;
      9'd84: quarter_sine = 11'd505;
      9'd85: quarter_sine = 11'd510;
      9'd86: quarter_sine = 11'd516;
      9'd87: quarter_sine = 11'd521;
      9'd88: quarter_sine = 11'd526;
      9'd89: quarter_sine = 11'd532;
      9'd90: quarter_sine = 11'd537;
      9'd91: quarter_sine = 11'd543;
      9'd92: quarter_sine = 11'd548;
      9'd93: quarter_sine = 11'd553;
      9'd94: quarter_sine = 11'd558;
      9'd95: quarter_sine = 11'd564;
      9'd96: quarter_sine = 11'd569;
      9'd97: quarter_sine = 11'd574;
      9'd98: quarter_sine = 11'd579;
      9'd99: quarter_sine = 11'd584;
      9'd100: quarter_sine = 11'd590;
      9'd101: quarter_sine = 11'd595;
      9'd102: quarter_sine = 11'd600;
      9'd103: quarter_sine = 11'd605;
      9'd104: quarter_sine = 11'd610;
      9'd105: quarter_sine = 11'd615;
      9'd106: quarter_sine = 11'd620;
      9'd107: quarter_sine = 11'd625;
      9'd108: quarter_sine = 11'd630;
      9'd109: quarter_sine = 11'd635;
      9'd110: quarter_sine = 11'd640;
      9'd111: quarter_sine = 11'd645;
      9'd112: quarter_sine = 11'd650;
      9'd113: quarter_sine = 11'd654;
      9'd114: quarter_sine = 11'd659;
      9'd115: quarter_sine = 11'd664;
      9'd116: quarter_sine = 11'd669;
      9'd117: quarter_sine = 11'd674;
      9'd118: quarter_sine = 11'd678;
      9'd119: quarter_sine = 11'd683;
      9'd120: quarter_sine = 11'd688;
      9'd121: quarter_sine = 11'd692;
      9'd122: quarter_sine = 11'd697;
      9'd123: quarter_sine = 11'd702;
      9'd124: quarter_sine = 11'd706;
      9'd125: quarter_sine = 11'd711;
      9'd126: quarter_sine = 11'd715;
      9'd127: quarter_sine = 11'd720;
      9'd128: quarter_sine = 11'd724;
      9'd129: quarter_sine = 11'd729;
      9'd130: quarter_sine = 11'd733;
      9'd131: quarter_sine = 11'd737;
      9'd132: quarter_sine = 11'd742;
      9'd133: quarter_sine = 11'd746;
      9'd134: quarter_sine = 11'd750;
      9'd135: quarter_sine = 11'd755;
      9'd136: quarter_sine = 11'd759;
      9'd137: quarter_sine = 11'd763;
      9'd138: quarter_sine = 11'd767;
      9'd139: quarter_sine = 11'd771;
      9'd140: quarter_sine = 11'd775;
      9'd141: quarter_sine = 11'd779;
      9'd142: quarter_sine = 11'd784;
      9'd143: quarter_sine = 11'd788;
      9'd144: quarter_sine = 11'd792;
      9'd145: quarter_sine = 11'd796;
      9'd146: quarter_sine = 11'd799;
      9'd147: quarter_sine = 11'd803;
      9'd148: quarter_sine = 11'd807;
      9'd149: quarter_sine = 11'd811;
      9'd150: quarter_sine = 11'd815;
      9'd151: quarter_sine = 11'd819;
      9'd152: quarter_sine = 11'd822;
      9'd153: quarter_sine = 11'd826;
      9'd154: quarter_sine = 11'd830;
      9'd155: quarter_sine = 11'd834;
      9'd156: quarter_sine = 11'd837;
      9'd157: quarter_sine = 11'd841;
      9'd158: quarter_sine = 11'd844;
      9'd159: quarter_sine = 11'd848;
      9'd160: quarter_sine = 11'd851;
      9'd161: quarter_sine = 11'd855;
      9'd162: quarter_sine = 11'd858;
      9'd163: quarter_sine = 11'd862;
      9'd164: quarter_sine = 11'd865;
      9'd165: quarter_sine = 11'd868;
      9'd166: quarter_sine = 11'd872;
      9'd167: quarter_sine = 11'd875;
      9'd168: quarter_sine = 11'd878;
      9'd169: quarter_sine = 11'd882;
      9'd170: quarter_sine = 11'd885;
      9'd171: quarter_sine = 11'd888;
      9'd172: quarter_sine = 11'd891;
      9'd173: quarter_sine = 11'd894;
      9'd174: quarter_sine = 11'd897;
      9'd175: quarter_sine = 11'd900;
      9'd176: quarter_sine = 11'd903;
      9'd177: quarter_sine = 11'd906;
      9'd178: quarter_sine = 11'd909;
      9'd179: quarter_sine = 11'd912;
      9'd180: quarter_sine = 11'd915;
      9'd181: quarter_sine = 11'd917;
      9'd182: quarter_sine = 11'd920;
      9'd183: quarter_sine = 11'd923;
      9'd184: quarter_sine = 11'd926;
      9'd185: quarter_sine = 11'd928;
      9'd186: quarter_sine = 11'd931;
      9'd187: quarter_sine = 11'd934;
      9'd188: quarter_sine = 11'd936;
      9'd189: quarter_sine = 11'd939;
      9'd190: quarter_sine = 11'd941;
      9'd191: quarter_sine = 11'd944;
      9'd192: quarter_sine = 11'd946;
      9'd193: quarter_sine = 11'd948;
      9'd194: quarter_sine = 11'd951;
      9'd195: quarter_sine = 11'd953;
      9'd196: quarter_sine = 11'd955;
      9'd197: quarter_sine = 11'd958;
      9'd198: quarter_sine = 11'd960;
      9'd199: quarter_sine = 11'd962;
      9'd200: quarter_sine = 11'd964;
      9'd201: quarter_sine = 11'd966;
      9'd202: quarter_sine = 11'd968;
      9'd203: quarter_sine = 11'd970;
      9'd204: quarter_sine = 11'd972;
      9'd205: quarter_sine = 11'd974;
      9'd206: quarter_sine = 11'd976;
      9'd207: quarter_sine = 11'd978;
      9'd208: quarter_sine = 11'd980;
      9'd209: quarter_sine = 11'd982;
      9'd210: quarter_sine = 11'd983;
      9'd211: quarter_sine = 11'd985;
      9'd212: quarter_sine = 11'd987;
      9'd213: quarter_sine = 11'd989;
      9'd214: quarter_sine = 11'd990;
      9'd215: quarter_sine = 11'd992;
      9'd216: quarter_sine = 11'd993;
      9'd217: quarter_sine = 11'd995;
      9'd218: quarter_sine = 11'd996;
      9'd219: quarter_sine = 11'd998;
      9'd220: quarter_sine = 11'd999;
      9'd221: quarter_sine = 11'd1000;
      9'd222: quarter_sine = 11'd1002;
      9'd223: quarter_sine = 11'd1003;
      9'd224: quarter_sine = 11'd1004;
      9'd225: quarter_sine = 11'd1006;
      9'd226: quarter_sine = 11'd1007;
      9'd227: quarter_sine = 11'd1008;
      9'd228: quarter_sine = 11'd1009;
      9'd229: quarter_sine = 11'd1010;
      9'd230: quarter_sine = 11'd1011;
      9'd231: quarter_sine = 11'd1012;
      9'd232: quarter_sine = 11'd1013;
      9'd233: quarter_sine = 11'd1014;
      9'd234: quarter_sine = 11'd1015;
      9'd235: quarter_sine = 11'd1016;
      9'd236: quarter_sine = 11'd1016;
      9'd237: quarter_sine = 11'd1017;
      9'd238: quarter_sine = 11'd1018;
      9'd239: quarter_sine = 11'd1018;
      9'd240: quarter_sine = 11'd1019;
      9'd241: quarter_sine = 11'd1020;
      9'd242: quarter_sine = 11'd1020;
      9'd243: quarter_sine = 11'd1021;
      9'd244: quarter_sine = 11'd1021;
      9'd245: quarter_sine = 11'd1022;
      9'd246: quarter_sine = 11'd1022;
      9'd247: quarter_sine = 11'd1022;
      9'd248: quarter_sine = 11'd1023;
      9'd249: quarter_sine = 11'd1023;
      9'd250: quarter_sine = 11'd1023;
      9'd251: quarter_sine = 11'd1024;
      9'd252: quarter_sine = 11'd1024;
      9'd253: quarter_sine = 11'd1024;
      9'd254: quarter_sine = 11'd1024;
      9'd255: quarter_sine = 11'd1024;
      9'd256: quarter_sine = 11'd1024;
      default: quarter_sine = 11'd0;
    endcase
  endfunction

endmodule
