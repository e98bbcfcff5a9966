// Code 128 decoder. Every element closes a six-element window whose four edge-to-similar-edge distances
// are counted in modules of an 11-module frame and looked up as a symbol value. From a start character
// behind a quiet zone, a state machine takes a value every six elements. A value is interpreted (code set,
// shift, characters) only when the next one arrives, so the check character is never taken as data, and
// its weighted mod-103 sum runs in a small pipeline beside the state machine. An FNC1 after the first
// value is reported as GS (0x1d), so that GS1-128 element strings can be split.
// A leading FNC1 marks the candidate as GS1-128 (cand_gs1), and an FNC4 ends the candidate.
module bcr_dec_code128 (
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   symbology_enable,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic         elem_colour,
  input  logic [14:0]  elem_width,
  input  logic         elem_first,
  input  logic         elem_last,
  input  logic         elem_empty,
  input  logic [3:0]   elem_line,
  input  logic [15:0]  elem_tile,
  input  logic         elem_tile_end,
  output logic         line_end,
  output logic         cand_valid,
  output logic         line_end_tile_end,
  input  logic         cand_ready,
  output logic [2:0]   cand_symbology,
  output logic [4:0]   cand_length,
  output logic [239:0] cand_chars,
  output logic         cand_gs1,
  output logic [3:0]   cand_line,
  output logic [15:0]  cand_tile,
  output logic         decoder_active
);

  logic advance;

  assign advance = ~line_end;
  assign elem_ready = advance;

  // Window (stage 1)
  logic [6:0][11:0] w;
  logic [6:0]       dark;
  logic [3:0]       count;
  logic             item_valid;
  logic             item_element;
  logic             item_first;
  logic             item_last;
  logic [3:0]       item_line;
  logic [15:0]      item_tile;
  logic             item_tile_end;

  bcr_dec_front #(.DEPTH(7)) u_front (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .elem_valid    (elem_valid),
    .elem_colour   (elem_colour),
    .elem_width    (elem_width),
    .elem_first    (elem_first),
    .elem_last     (elem_last),
    .elem_empty    (elem_empty),
    .elem_line     (elem_line),
    .elem_tile     (elem_tile),
    .elem_tile_end (elem_tile_end),
    .window_width  (w),
    .window_dark   (dark),
    .window_count  (count),
    .item_valid    (item_valid),
    .item_element  (item_element),
    .item_first    (item_first),
    .item_last     (item_last),
    .item_line     (item_line),
    .item_tile     (item_tile),
    .item_tile_end (item_tile_end)
  );

  // Pair sums (stage 2)
  logic [3:0][12:0] pair_2;
  logic [13:0]      front_2;
  logic [12:0]      back_2;
  logic [11:0]      quiet_2;
  logic             start_shape_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      pair_2[0] <= 13'(w[5]) + 13'(w[4]);
      pair_2[1] <= 13'(w[4]) + 13'(w[3]);
      pair_2[2] <= 13'(w[3]) + 13'(w[2]);
      pair_2[3] <= 13'(w[2]) + 13'(w[1]);
      front_2 <= (14'(w[5]) + 14'(w[4])) + (14'(w[3]) + 14'(w[2]));
      back_2 <= 13'(w[1]) + 13'(w[0]);
      quiet_2 <= w[6];
      start_shape_2 <= (count >= 4'd7) & ~dark[6] & dark[5];
    end
  end

  // Character width and scaled distances (stage 3)
  logic [3:0][17:0] scaled_3;
  logic [14:0]      total_3;
  logic [15:0]      quiet11_3;
  logic             start_shape_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        scaled_3[j] <= ((18'(pair_2[j]) << 4) + (18'(pair_2[j]) << 2)) + (18'(pair_2[j]) << 1);
      end
      total_3 <= 15'(front_2) + 15'(back_2);
      quiet11_3 <= ((16'(quiet_2) << 3) + (16'(quiet_2) << 1)) + 16'(quiet_2);
      start_shape_3 <= start_shape_2;
    end
  end

  // Thresholds in eighths of a module, against 88 t (stage 4)
  logic [3:0][19:0] scaled_4;
  logic [6:0][20:0] threshold_4;
  logic [15:0]      quiet11_4;
  logic [17:0]      total5_4;
  logic             start_shape_4;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        scaled_4[j] <= {scaled_3[j], 2'b00};
      end
      threshold_4[0] <= (21'(total_3) << 3) + (21'(total_3) << 2);
      threshold_4[1] <= ((21'(total_3) << 4) + (21'(total_3) << 2)) + 21'(total_3);
      threshold_4[2] <= (21'(total_3) << 5) - (21'(total_3) << 2);
      threshold_4[3] <= (21'(total_3) << 5) + ((21'(total_3) << 1) + 21'(total_3));
      threshold_4[4] <= ((21'(total_3) << 5) + (21'(total_3) << 3)) + ((21'(total_3) << 1) + 21'(total_3));
      threshold_4[5] <= ((21'(total_3) << 5) + (21'(total_3) << 4)) + ((21'(total_3) << 1) + 21'(total_3));
      threshold_4[6] <= (21'(total_3) << 6) - (21'(total_3) << 2);
      quiet11_4 <= quiet11_3;
      total5_4 <= (18'(total_3) << 2) + 18'(total_3);
      start_shape_4 <= start_shape_3;
    end
  end

  // Module counts (stage 5): 0 invalid, else 2 .. 7 with boundaries at 1.5, 2.625, 3.5, 4.375, 5.375,
  // 6.375 and 7.5
  logic [3:0][2:0] modules_5;
  logic            start_quiet_5;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        if (21'(scaled_4[j]) < threshold_4[0]) begin
          modules_5[j] <= 3'd0;
        end else if (21'(scaled_4[j]) < threshold_4[1]) begin
          modules_5[j] <= 3'd2;
        end else if (21'(scaled_4[j]) < threshold_4[2]) begin
          modules_5[j] <= 3'd3;
        end else if (21'(scaled_4[j]) < threshold_4[3]) begin
          modules_5[j] <= 3'd4;
        end else if (21'(scaled_4[j]) < threshold_4[4]) begin
          modules_5[j] <= 3'd5;
        end else if (21'(scaled_4[j]) < threshold_4[5]) begin
          modules_5[j] <= 3'd6;
        end else if (21'(scaled_4[j]) < threshold_4[6]) begin
          modules_5[j] <= 3'd7;
        end else begin
          modules_5[j] <= 3'd0;
        end
      end
      start_quiet_5 <= start_shape_4 & (18'(quiet11_4) >= total5_4);
    end
  end

  // Symbol value table (stage 6)
  logic [6:0] value_lookup;
  logic [6:0] value_6;
  logic       value_valid_6;
  logic       start_6;

  always_comb begin
    value_lookup = 7'd127;
    case ({modules_5[0], modules_5[1], modules_5[2], modules_5[3]})
      {3'd3, 3'd3, 3'd4, 3'd4}: value_lookup = 7'd0;
      {3'd4, 3'd4, 3'd3, 3'd3}: value_lookup = 7'd1;
      {3'd4, 3'd4, 3'd4, 3'd4}: value_lookup = 7'd2;
      {3'd3, 3'd3, 3'd3, 3'd4}: value_lookup = 7'd3;
      {3'd3, 3'd3, 3'd4, 3'd5}: value_lookup = 7'd4;
      {3'd4, 3'd4, 3'd3, 3'd4}: value_lookup = 7'd5;
      {3'd3, 3'd4, 3'd4, 3'd3}: value_lookup = 7'd6;
      {3'd3, 3'd4, 3'd5, 3'd4}: value_lookup = 7'd7;
      {3'd4, 3'd5, 3'd4, 3'd3}: value_lookup = 7'd8;
      {3'd4, 3'd3, 3'd3, 3'd3}: value_lookup = 7'd9;
      {3'd4, 3'd3, 3'd4, 3'd4}: value_lookup = 7'd10;
      {3'd5, 3'd4, 3'd3, 3'd3}: value_lookup = 7'd11;
      {3'd2, 3'd3, 3'd4, 3'd5}: value_lookup = 7'd12;
      {3'd3, 3'd4, 3'd3, 3'd4}: value_lookup = 7'd13;
      {3'd3, 3'd4, 3'd4, 3'd5}: value_lookup = 7'd14;
      {3'd2, 3'd4, 3'd5, 3'd4}: value_lookup = 7'd15;
      {3'd3, 3'd5, 3'd4, 3'd3}: value_lookup = 7'd16;
      {3'd3, 3'd5, 3'd5, 3'd4}: value_lookup = 7'd17;
      {3'd4, 3'd5, 3'd5, 3'd3}: value_lookup = 7'd18;
      {3'd4, 3'd3, 3'd2, 3'd4}: value_lookup = 7'd19;
      {3'd4, 3'd3, 3'd3, 3'd5}: value_lookup = 7'd20;
      {3'd3, 3'd4, 3'd5, 3'd3}: value_lookup = 7'd21;
      {3'd4, 3'd5, 3'd4, 3'd2}: value_lookup = 7'd22;
      {3'd4, 3'd3, 3'd3, 3'd4}: value_lookup = 7'd23;
      {3'd4, 3'd2, 3'd3, 3'd4}: value_lookup = 7'd24;
      {3'd5, 3'd3, 3'd2, 3'd3}: value_lookup = 7'd25;
      {3'd5, 3'd3, 3'd3, 3'd4}: value_lookup = 7'd26;
      {3'd4, 3'd3, 3'd4, 3'd3}: value_lookup = 7'd27;
      {3'd5, 3'd4, 3'd3, 3'd2}: value_lookup = 7'd28;
      {3'd5, 3'd4, 3'd4, 3'd3}: value_lookup = 7'd29;
      {3'd3, 3'd3, 3'd3, 3'd3}: value_lookup = 7'd30;
      {3'd3, 3'd3, 3'd5, 3'd5}: value_lookup = 7'd31;
      {3'd5, 3'd5, 3'd3, 3'd3}: value_lookup = 7'd32;
      {3'd2, 3'd2, 3'd4, 3'd5}: value_lookup = 7'd33;
      {3'd4, 3'd4, 3'd2, 3'd3}: value_lookup = 7'd34;
      {3'd4, 3'd4, 3'd4, 3'd5}: value_lookup = 7'd35;
      {3'd2, 3'd3, 3'd5, 3'd4}: value_lookup = 7'd36;
      {3'd4, 3'd5, 3'd3, 3'd2}: value_lookup = 7'd37;
      {3'd4, 3'd5, 3'd5, 3'd4}: value_lookup = 7'd38;
      {3'd3, 3'd2, 3'd4, 3'd4}: value_lookup = 7'd39;
      {3'd5, 3'd4, 3'd2, 3'd2}: value_lookup = 7'd40;
      {3'd5, 3'd4, 3'd4, 3'd4}: value_lookup = 7'd41;
      {3'd2, 3'd3, 3'd3, 3'd4}: value_lookup = 7'd42;
      {3'd2, 3'd3, 3'd5, 3'd6}: value_lookup = 7'd43;
      {3'd4, 3'd5, 3'd3, 3'd4}: value_lookup = 7'd44;
      {3'd2, 3'd4, 3'd4, 3'd3}: value_lookup = 7'd45;
      {3'd2, 3'd4, 3'd6, 3'd5}: value_lookup = 7'd46;
      {3'd4, 3'd6, 3'd4, 3'd3}: value_lookup = 7'd47;
      {3'd4, 3'd4, 3'd4, 3'd3}: value_lookup = 7'd48;
      {3'd3, 3'd2, 3'd4, 3'd6}: value_lookup = 7'd49;
      {3'd5, 3'd4, 3'd2, 3'd4}: value_lookup = 7'd50;
      {3'd3, 3'd4, 3'd4, 3'd2}: value_lookup = 7'd51;
      {3'd3, 3'd4, 3'd6, 3'd4}: value_lookup = 7'd52;
      {3'd3, 3'd4, 3'd4, 3'd4}: value_lookup = 7'd53;
      {3'd4, 3'd2, 3'd2, 3'd3}: value_lookup = 7'd54;
      {3'd4, 3'd2, 3'd4, 3'd5}: value_lookup = 7'd55;
      {3'd6, 3'd4, 3'd2, 3'd3}: value_lookup = 7'd56;
      {3'd4, 3'd3, 3'd3, 3'd2}: value_lookup = 7'd57;
      {3'd4, 3'd3, 3'd5, 3'd4}: value_lookup = 7'd58;
      {3'd6, 3'd5, 3'd3, 3'd2}: value_lookup = 7'd59;
      {3'd4, 3'd5, 3'd5, 3'd2}: value_lookup = 7'd60;
      {3'd4, 3'd3, 3'd5, 3'd5}: value_lookup = 7'd61;
      {3'd7, 3'd4, 3'd2, 3'd2}: value_lookup = 7'd62;
      {3'd2, 3'd2, 3'd3, 3'd4}: value_lookup = 7'd63;
      {3'd2, 3'd2, 3'd5, 3'd6}: value_lookup = 7'd64;
      {3'd3, 3'd3, 3'd2, 3'd3}: value_lookup = 7'd65;
      {3'd3, 3'd3, 3'd5, 3'd6}: value_lookup = 7'd66;
      {3'd5, 3'd5, 3'd2, 3'd3}: value_lookup = 7'd67;
      {3'd5, 3'd5, 3'd3, 3'd4}: value_lookup = 7'd68;
      {3'd2, 3'd3, 3'd4, 3'd3}: value_lookup = 7'd69;
      {3'd2, 3'd3, 3'd6, 3'd5}: value_lookup = 7'd70;
      {3'd3, 3'd4, 3'd3, 3'd2}: value_lookup = 7'd71;
      {3'd3, 3'd4, 3'd6, 3'd5}: value_lookup = 7'd72;
      {3'd5, 3'd6, 3'd3, 3'd2}: value_lookup = 7'd73;
      {3'd5, 3'd6, 3'd4, 3'd3}: value_lookup = 7'd74;
      {3'd6, 3'd5, 3'd3, 3'd3}: value_lookup = 7'd75;
      {3'd4, 3'd3, 3'd2, 3'd2}: value_lookup = 7'd76;
      {3'd5, 3'd4, 3'd4, 3'd2}: value_lookup = 7'd77;
      {3'd6, 3'd5, 3'd2, 3'd2}: value_lookup = 7'd78;
      {3'd4, 3'd7, 3'd5, 3'd2}: value_lookup = 7'd79;
      {3'd2, 3'd2, 3'd3, 3'd6}: value_lookup = 7'd80;
      {3'd3, 3'd3, 3'd2, 3'd5}: value_lookup = 7'd81;
      {3'd3, 3'd3, 3'd3, 3'd6}: value_lookup = 7'd82;
      {3'd2, 3'd5, 3'd6, 3'd3}: value_lookup = 7'd83;
      {3'd3, 3'd6, 3'd5, 3'd2}: value_lookup = 7'd84;
      {3'd3, 3'd6, 3'd6, 3'd3}: value_lookup = 7'd85;
      {3'd5, 3'd2, 3'd3, 3'd3}: value_lookup = 7'd86;
      {3'd6, 3'd3, 3'd2, 3'd2}: value_lookup = 7'd87;
      {3'd6, 3'd3, 3'd3, 3'd3}: value_lookup = 7'd88;
      {3'd3, 3'd3, 3'd3, 3'd5}: value_lookup = 7'd89;
      {3'd3, 3'd5, 3'd5, 3'd3}: value_lookup = 7'd90;
      {3'd5, 3'd3, 3'd3, 3'd3}: value_lookup = 7'd91;
      {3'd2, 3'd2, 3'd2, 3'd5}: value_lookup = 7'd92;
      {3'd2, 3'd2, 3'd4, 3'd7}: value_lookup = 7'd93;
      {3'd4, 3'd4, 3'd2, 3'd5}: value_lookup = 7'd94;
      {3'd2, 3'd5, 3'd5, 3'd2}: value_lookup = 7'd95;
      {3'd2, 3'd5, 3'd7, 3'd4}: value_lookup = 7'd96;
      {3'd5, 3'd2, 3'd2, 3'd2}: value_lookup = 7'd97;
      {3'd5, 3'd2, 3'd4, 3'd4}: value_lookup = 7'd98;
      {3'd2, 3'd4, 3'd4, 3'd5}: value_lookup = 7'd99;
      {3'd2, 3'd5, 3'd5, 3'd4}: value_lookup = 7'd100;
      {3'd4, 3'd2, 3'd2, 3'd5}: value_lookup = 7'd101;
      {3'd5, 3'd2, 3'd2, 3'd4}: value_lookup = 7'd102;
      {3'd3, 3'd2, 3'd5, 3'd5}: value_lookup = 7'd103;
      {3'd3, 3'd2, 3'd3, 3'd3}: value_lookup = 7'd104;
      {3'd3, 3'd2, 3'd3, 3'd5}: value_lookup = 7'd105;
      {3'd5, 3'd6, 3'd4, 3'd2}: value_lookup = 7'd106;
      default: value_lookup = 7'd127;
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      value_6 <= value_lookup;
      value_valid_6 <= value_lookup != 7'd127;
      start_6 <= start_quiet_5 & (value_lookup >= 7'd103) & (value_lookup <= 7'd105);
    end
  end

  logic        step_valid;
  logic        step_element;
  logic        step_first;
  logic        step_last;
  logic [3:0]  step_line;
  logic [15:0] step_tile;
  logic        step_tile_end;
  logic        pipeline_busy;

  bcr_dec_delay #(.STAGES(5)) u_delay (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .in_valid     (item_valid),
    .in_element   (item_element),
    .in_first     (item_first),
    .in_last      (item_last),
    .in_line      (item_line),
    .in_tile      (item_tile),
    .in_tile_end  (item_tile_end),
    .out_valid    (step_valid),
    .out_element  (step_element),
    .out_first    (step_first),
    .out_last     (step_last),
    .out_line     (step_line),
    .out_tile     (step_tile),
    .out_tile_end (step_tile_end),
    .any_valid    (pipeline_busy)
  );

  // Symbol state (stage 7)
  logic             active;
  logic             found;
  logic [2:0]       position;
  logic [4:0]       char_count;
  logic             have_last;
  logic [6:0]       last_value;
  logic [1:0]       code_set;
  logic             shift;
  logic [4:0]       length;
  logic [29:0][7:0] text;
  logic             gs1;
  logic [6:0]       check;

  logic             active_next;
  logic             found_next;
  logic [2:0]       position_next;
  logic [4:0]       char_count_next;
  logic             have_last_next;
  logic [1:0]       code_set_next;
  logic             shift_next;
  logic [4:0]       length_next;
  logic             gs1_next;
  logic             start_now;
  logic             commit;
  logic             write_first;
  logic             write_second;
  logic [7:0]       char_first;
  logic [7:0]       char_second;
  logic [7:0]       pair_lookup;
  logic             boundary;

  // digits of a set C pair
  always_comb begin
    pair_lookup = 8'h00;
    case (last_value)
      7'd0: pair_lookup = 8'h00;
      7'd1: pair_lookup = 8'h01;
      7'd2: pair_lookup = 8'h02;
      7'd3: pair_lookup = 8'h03;
      7'd4: pair_lookup = 8'h04;
      7'd5: pair_lookup = 8'h05;
      7'd6: pair_lookup = 8'h06;
      7'd7: pair_lookup = 8'h07;
      7'd8: pair_lookup = 8'h08;
      7'd9: pair_lookup = 8'h09;
      7'd10: pair_lookup = 8'h10;
      7'd11: pair_lookup = 8'h11;
      7'd12: pair_lookup = 8'h12;
      7'd13: pair_lookup = 8'h13;
      7'd14: pair_lookup = 8'h14;
      7'd15: pair_lookup = 8'h15;
      7'd16: pair_lookup = 8'h16;
      7'd17: pair_lookup = 8'h17;
      7'd18: pair_lookup = 8'h18;
      7'd19: pair_lookup = 8'h19;
      7'd20: pair_lookup = 8'h20;
      7'd21: pair_lookup = 8'h21;
      7'd22: pair_lookup = 8'h22;
      7'd23: pair_lookup = 8'h23;
      7'd24: pair_lookup = 8'h24;
      7'd25: pair_lookup = 8'h25;
      7'd26: pair_lookup = 8'h26;
      7'd27: pair_lookup = 8'h27;
      7'd28: pair_lookup = 8'h28;
      7'd29: pair_lookup = 8'h29;
      7'd30: pair_lookup = 8'h30;
      7'd31: pair_lookup = 8'h31;
      7'd32: pair_lookup = 8'h32;
      7'd33: pair_lookup = 8'h33;
      7'd34: pair_lookup = 8'h34;
      7'd35: pair_lookup = 8'h35;
      7'd36: pair_lookup = 8'h36;
      7'd37: pair_lookup = 8'h37;
      7'd38: pair_lookup = 8'h38;
      7'd39: pair_lookup = 8'h39;
      7'd40: pair_lookup = 8'h40;
      7'd41: pair_lookup = 8'h41;
      7'd42: pair_lookup = 8'h42;
      7'd43: pair_lookup = 8'h43;
      7'd44: pair_lookup = 8'h44;
      7'd45: pair_lookup = 8'h45;
      7'd46: pair_lookup = 8'h46;
      7'd47: pair_lookup = 8'h47;
      7'd48: pair_lookup = 8'h48;
      7'd49: pair_lookup = 8'h49;
      7'd50: pair_lookup = 8'h50;
      7'd51: pair_lookup = 8'h51;
      7'd52: pair_lookup = 8'h52;
      7'd53: pair_lookup = 8'h53;
      7'd54: pair_lookup = 8'h54;
      7'd55: pair_lookup = 8'h55;
      7'd56: pair_lookup = 8'h56;
      7'd57: pair_lookup = 8'h57;
      7'd58: pair_lookup = 8'h58;
      7'd59: pair_lookup = 8'h59;
      7'd60: pair_lookup = 8'h60;
      7'd61: pair_lookup = 8'h61;
      7'd62: pair_lookup = 8'h62;
      7'd63: pair_lookup = 8'h63;
      7'd64: pair_lookup = 8'h64;
      7'd65: pair_lookup = 8'h65;
      7'd66: pair_lookup = 8'h66;
      7'd67: pair_lookup = 8'h67;
      7'd68: pair_lookup = 8'h68;
      7'd69: pair_lookup = 8'h69;
      7'd70: pair_lookup = 8'h70;
      7'd71: pair_lookup = 8'h71;
      7'd72: pair_lookup = 8'h72;
      7'd73: pair_lookup = 8'h73;
      7'd74: pair_lookup = 8'h74;
      7'd75: pair_lookup = 8'h75;
      7'd76: pair_lookup = 8'h76;
      7'd77: pair_lookup = 8'h77;
      7'd78: pair_lookup = 8'h78;
      7'd79: pair_lookup = 8'h79;
      7'd80: pair_lookup = 8'h80;
      7'd81: pair_lookup = 8'h81;
      7'd82: pair_lookup = 8'h82;
      7'd83: pair_lookup = 8'h83;
      7'd84: pair_lookup = 8'h84;
      7'd85: pair_lookup = 8'h85;
      7'd86: pair_lookup = 8'h86;
      7'd87: pair_lookup = 8'h87;
      7'd88: pair_lookup = 8'h88;
      7'd89: pair_lookup = 8'h89;
      7'd90: pair_lookup = 8'h90;
      7'd91: pair_lookup = 8'h91;
      7'd92: pair_lookup = 8'h92;
      7'd93: pair_lookup = 8'h93;
      7'd94: pair_lookup = 8'h94;
      7'd95: pair_lookup = 8'h95;
      7'd96: pair_lookup = 8'h96;
      7'd97: pair_lookup = 8'h97;
      7'd98: pair_lookup = 8'h98;
      7'd99: pair_lookup = 8'h99;
      default: pair_lookup = 8'h00;
    endcase
  end

  assign boundary = position == 3'd5;

  always_comb begin
    logic [1:0] current;
    logic [1:0] added;
    active_next = active & ~step_first;
    found_next = found & ~step_first;
    position_next = position;
    char_count_next = char_count;
    have_last_next = have_last;
    code_set_next = code_set;
    shift_next = shift;
    length_next = length;
    gs1_next = gs1;
    start_now = 1'b0;
    commit = 1'b0;
    write_first = 1'b0;
    write_second = 1'b0;
    char_first = 8'd0;
    char_second = 8'd0;
    current = code_set;
    added = 2'd0;

    if (step_valid & step_element & ~found_next) begin
      if (start_6) begin
        start_now = 1'b1;
        active_next = 1'b1;
        position_next = 3'd0;
        char_count_next = 5'd0;
        have_last_next = 1'b0;
        code_set_next = 2'(value_6 - 7'd103);
        shift_next = 1'b0;
        length_next = 5'd0;
        gs1_next = 1'b0;
      end else if (active_next) begin
        position_next = boundary ? 3'd0 : position + 3'd1;
        if (boundary) begin
          if (~value_valid_6 | ((value_6 >= 7'd103) & (value_6 <= 7'd105))) begin
            active_next = 1'b0;
          end else if (value_6 == 7'd106) begin
            active_next = 1'b0;
            if (have_last & (check == last_value) & (length != 5'd0) & symbology_enable[3]) begin
              found_next = 1'b1;
            end
          end else if (char_count == 5'd31) begin
            active_next = 1'b0;
          end else begin
            have_last_next = 1'b1;
            char_count_next = char_count + 5'd1;

            // interpret the previous value, now known not to be the check character
            if (have_last) begin
              commit = 1'b1;
              shift_next = 1'b0;
              if (shift & (code_set != 2'd2)) begin
                current = {1'b0, ~code_set[0]};
              end
              if (current == 2'd2) begin
                if (last_value < 7'd100) begin
                  added = 2'd2;
                  char_first = {4'h3, pair_lookup[7:4]};
                  char_second = {4'h3, pair_lookup[3:0]};
                end else if (last_value == 7'd100) begin
                  code_set_next = 2'd1;
                end else if (last_value == 7'd101) begin
                  code_set_next = 2'd0;
                end
              end else if (last_value < 7'd96) begin
                added = 2'd1;
                if ((current == 2'd1) | (last_value < 7'd64)) begin
                  char_first = 8'(last_value) + 8'd32;
                end else begin
                  char_first = 8'(last_value) - 8'd64;
                end
              end else if (last_value == 7'd98) begin
                shift_next = 1'b1;
              end else if (last_value == 7'd99) begin
                code_set_next = 2'd2;
              end else if ((last_value == 7'd100) & (current == 2'd0)) begin
                code_set_next = 2'd1;
              end else if ((last_value == 7'd101) & (current == 2'd1)) begin
                code_set_next = 2'd0;
              end else if ((last_value == 7'd100) | (last_value == 7'd101)) begin
                // FNC4 moves characters into the upper half of ISO/IEC 8859-1, which a 7-bit result
                // can't carry, so the candidate is dropped as an over-long one is
                active_next = 1'b0;
              end

              // FNC1 as the first value gives no character and marks a GS1-128 symbol
              if ((last_value == 7'd102) & (char_count == 5'd1)) begin
                gs1_next = 1'b1;
              end

              // FNC1 after the first value stands for the group separator GS
              if ((last_value == 7'd102) & (char_count != 5'd1)) begin
                added = 2'd1;
                char_first = 8'h1d;
              end

              if (6'(length) + 6'(added) > 6'd30) begin
                active_next = 1'b0;
              end else begin
                write_first = added != 2'd0;
                write_second = added == 2'd2;
                length_next = length + 5'(added);
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      found <= 1'b0;
    end else if (advance & step_valid) begin
      active <= active_next;
      found <= found_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & step_valid) begin
      position <= position_next;
      char_count <= char_count_next;
      have_last <= have_last_next;
      code_set <= code_set_next;
      shift <= shift_next;
      length <= length_next;
      gs1 <= gs1_next;
      if (boundary & active_next & ~start_now) begin
        last_value <= value_6;
      end
      if (write_first) begin
        text[length] <= char_first;
      end
      if (write_second) begin
        text[length + 5'd1] <= char_second;
      end
    end
  end

  // Weighted sum: product, fold with 128 = 25 (mod 103), subtract multiples of 103, accumulate
  logic        product_valid;
  logic [11:0] product;
  logic        folded_valid;
  logic [9:0]  folded;
  logic        residue_valid;
  logic [6:0]  residue;
  logic [9:0]  reduced;
  logic [7:0]  check_sum;

  always_comb begin
    if (folded >= 10'd721) begin
      reduced = folded - 10'd721;
    end else if (folded >= 10'd618) begin
      reduced = folded - 10'd618;
    end else if (folded >= 10'd515) begin
      reduced = folded - 10'd515;
    end else if (folded >= 10'd412) begin
      reduced = folded - 10'd412;
    end else if (folded >= 10'd309) begin
      reduced = folded - 10'd309;
    end else if (folded >= 10'd206) begin
      reduced = folded - 10'd206;
    end else if (folded >= 10'd103) begin
      reduced = folded - 10'd103;
    end else begin
      reduced = folded;
    end
  end

  assign check_sum = 8'(check) + 8'(residue);

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      folded_valid <= 1'b0;
      residue_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= step_valid & commit;
      folded_valid <= product_valid & ~(step_valid & start_now);
      residue_valid <= folded_valid & ~(step_valid & start_now);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (step_valid & commit) begin
        product <= 12'(char_count) * 12'(last_value);
      end
      folded <= ((10'(product[11:7]) << 4) + (10'(product[11:7]) << 3)) + (10'(product[11:7]) + 10'(product[6:0]));
      residue <= 7'(reduced);
      if (step_valid & start_now) begin
        check <= 7'(value_6 - 7'd103);
      end else if (residue_valid) begin
        check <= (check_sum >= 8'd103) ? 7'(check_sum - 8'd103) : check_sum[6:0];
      end
    end
  end

  // Line-end beat
  always_ff @(posedge clk) begin
    if (rst) begin
      line_end <= 1'b0;
    end else if (line_end) begin
      line_end <= ~cand_ready;
    end else if (step_valid & step_last) begin
      line_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & step_valid & step_last) begin
      cand_valid <= found_next;
      cand_line <= step_line;
      cand_tile <= step_tile;
      line_end_tile_end <= step_tile_end;
    end
  end

  // The text, its length and the mark hold while the beat waits, because the pipeline is stopped.
  always_comb begin
    cand_chars = '0;
    for (int i = 0; i < 30; i++) begin
      if (5'(i) < length) begin
        cand_chars[8*i +: 8] = text[i];
      end
    end
  end

  assign cand_symbology = 3'd3;
  assign cand_length = length;
  assign cand_gs1 = gs1;
  assign decoder_active = rst | elem_valid | pipeline_busy | item_valid | line_end | product_valid
                        | folded_valid | residue_valid;

endmodule
