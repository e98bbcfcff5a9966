// Code 39 decoder. Every element closes a nine-element window whose wide elements (more than an eighth
// of the character width) form a pattern that is looked up as a character. From a start character behind
// a quiet zone, a state machine takes a character every ten elements (gap and character). A character is
// added to the text only when the next one arrives, so the mod-43 check character never enters the text.
module bcr_dec_code39 (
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
  logic [9:0][11:0] w;
  logic [9:0]       dark;
  logic [3:0]       count;
  logic             item_valid;
  logic             item_element;
  logic             item_first;
  logic             item_last;
  logic [3:0]       item_line;
  logic [15:0]      item_tile;
  logic             item_tile_end;

  bcr_dec_front #(.DEPTH(10)) u_front (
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

  // Partial sums (stage 2)
  logic [8:0][11:0] copy_2;
  logic [13:0]      front_2;
  logic [13:0]      middle_2;
  logic [11:0]      quiet_2;
  logic             start_shape_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      copy_2 <= w[8:0];
      front_2 <= (14'(w[8]) + 14'(w[7])) + (14'(w[6]) + 14'(w[5]));
      middle_2 <= (14'(w[4]) + 14'(w[3])) + (14'(w[2]) + 14'(w[1]));
      quiet_2 <= w[9];
      start_shape_2 <= (count >= 4'd10) & ~dark[9] & dark[8];
    end
  end

  // Character width (stage 3)
  logic [8:0][11:0] copy_3;
  logic [15:0]      total_3;
  logic [13:0]      quiet_3;
  logic             start_shape_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      copy_3 <= copy_2;
      total_3 <= (16'(front_2) + 16'(middle_2)) + 16'(copy_2[0]);
      quiet_3 <= {1'b0, quiet_2, 1'b0} + 14'(quiet_2);
      start_shape_3 <= start_shape_2;
    end
  end

  // Wide elements (stage 4)
  logic [8:0] wide_4;
  logic       start_quiet_4;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 9; j++) begin
        wide_4[j] <= {1'b0, copy_3[j], 3'b000} > total_3;
      end
      start_quiet_4 <= start_shape_3 & (16'(quiet_3) >= total_3);
    end
  end

  // Character table (stage 5)
  logic [5:0] value_lookup;
  logic [5:0] value_5;
  logic       value_valid_5;
  logic       start_5;

  always_comb begin
    value_lookup = 6'd63;
    case ({wide_4[8], wide_4[7], wide_4[6], wide_4[5], wide_4[4], wide_4[3], wide_4[2], wide_4[1], wide_4[0]})
      9'b000110100: value_lookup = 6'd0;
      9'b100100001: value_lookup = 6'd1;
      9'b001100001: value_lookup = 6'd2;
      9'b101100000: value_lookup = 6'd3;
      9'b000110001: value_lookup = 6'd4;
      9'b100110000: value_lookup = 6'd5;
      9'b001110000: value_lookup = 6'd6;
      9'b000100101: value_lookup = 6'd7;
      9'b100100100: value_lookup = 6'd8;
      9'b001100100: value_lookup = 6'd9;
      9'b100001001: value_lookup = 6'd10;
      9'b001001001: value_lookup = 6'd11;
      9'b101001000: value_lookup = 6'd12;
      9'b000011001: value_lookup = 6'd13;
      9'b100011000: value_lookup = 6'd14;
      9'b001011000: value_lookup = 6'd15;
      9'b000001101: value_lookup = 6'd16;
      9'b100001100: value_lookup = 6'd17;
      9'b001001100: value_lookup = 6'd18;
      9'b000011100: value_lookup = 6'd19;
      9'b100000011: value_lookup = 6'd20;
      9'b001000011: value_lookup = 6'd21;
      9'b101000010: value_lookup = 6'd22;
      9'b000010011: value_lookup = 6'd23;
      9'b100010010: value_lookup = 6'd24;
      9'b001010010: value_lookup = 6'd25;
      9'b000000111: value_lookup = 6'd26;
      9'b100000110: value_lookup = 6'd27;
      9'b001000110: value_lookup = 6'd28;
      9'b000010110: value_lookup = 6'd29;
      9'b110000001: value_lookup = 6'd30;
      9'b011000001: value_lookup = 6'd31;
      9'b111000000: value_lookup = 6'd32;
      9'b010010001: value_lookup = 6'd33;
      9'b110010000: value_lookup = 6'd34;
      9'b011010000: value_lookup = 6'd35;
      9'b010000101: value_lookup = 6'd36;
      9'b110000100: value_lookup = 6'd37;
      9'b011000100: value_lookup = 6'd38;
      9'b010101000: value_lookup = 6'd39;
      9'b010100010: value_lookup = 6'd40;
      9'b010001010: value_lookup = 6'd41;
      9'b000101010: value_lookup = 6'd42;
      9'b010010100: value_lookup = 6'd43;
      default: value_lookup = 6'd63;
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      value_5 <= value_lookup;
      value_valid_5 <= value_lookup != 6'd63;
      start_5 <= start_quiet_4 & (value_lookup == 6'd43);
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

  bcr_dec_delay #(.STAGES(4)) u_delay (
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

  // Symbol state (stage 6)
  logic             active;
  logic             found;
  logic [3:0]       position;
  logic             have_last;
  logic [5:0]       last_value;
  logic [5:0]       check;
  logic [4:0]       length;
  logic [29:0][7:0] text;

  logic             active_next;
  logic             found_next;
  logic [3:0]       position_next;
  logic             have_last_next;
  logic [5:0]       check_next;
  logic [4:0]       length_next;
  logic             take_value;
  logic             text_write;
  logic [7:0]       ascii_lookup;
  logic [6:0]       check_sum;

  always_comb begin
    ascii_lookup = 8'h00;
    case (last_value)
      6'd0: ascii_lookup = 8'h30;
      6'd1: ascii_lookup = 8'h31;
      6'd2: ascii_lookup = 8'h32;
      6'd3: ascii_lookup = 8'h33;
      6'd4: ascii_lookup = 8'h34;
      6'd5: ascii_lookup = 8'h35;
      6'd6: ascii_lookup = 8'h36;
      6'd7: ascii_lookup = 8'h37;
      6'd8: ascii_lookup = 8'h38;
      6'd9: ascii_lookup = 8'h39;
      6'd10: ascii_lookup = 8'h41;
      6'd11: ascii_lookup = 8'h42;
      6'd12: ascii_lookup = 8'h43;
      6'd13: ascii_lookup = 8'h44;
      6'd14: ascii_lookup = 8'h45;
      6'd15: ascii_lookup = 8'h46;
      6'd16: ascii_lookup = 8'h47;
      6'd17: ascii_lookup = 8'h48;
      6'd18: ascii_lookup = 8'h49;
      6'd19: ascii_lookup = 8'h4A;
      6'd20: ascii_lookup = 8'h4B;
      6'd21: ascii_lookup = 8'h4C;
      6'd22: ascii_lookup = 8'h4D;
      6'd23: ascii_lookup = 8'h4E;
      6'd24: ascii_lookup = 8'h4F;
      6'd25: ascii_lookup = 8'h50;
      6'd26: ascii_lookup = 8'h51;
      6'd27: ascii_lookup = 8'h52;
      6'd28: ascii_lookup = 8'h53;
      6'd29: ascii_lookup = 8'h54;
      6'd30: ascii_lookup = 8'h55;
      6'd31: ascii_lookup = 8'h56;
      6'd32: ascii_lookup = 8'h57;
      6'd33: ascii_lookup = 8'h58;
      6'd34: ascii_lookup = 8'h59;
      6'd35: ascii_lookup = 8'h5A;
      6'd36: ascii_lookup = 8'h2D;
      6'd37: ascii_lookup = 8'h2E;
      6'd38: ascii_lookup = 8'h20;
      6'd39: ascii_lookup = 8'h24;
      6'd40: ascii_lookup = 8'h2F;
      6'd41: ascii_lookup = 8'h2B;
      6'd42: ascii_lookup = 8'h25;
      default: ascii_lookup = 8'h00;
    endcase
  end

  assign check_sum = 7'(check) + 7'(last_value);

  always_comb begin
    active_next = active & ~step_first;
    found_next = found & ~step_first;
    position_next = position;
    have_last_next = have_last;
    check_next = check;
    length_next = length;
    take_value = 1'b0;
    text_write = 1'b0;

    if (step_valid & step_element & ~found_next) begin
      if (start_5) begin
        active_next = 1'b1;
        position_next = 4'd0;
        have_last_next = 1'b0;
        check_next = 6'd0;
        length_next = 5'd0;
      end else if (active_next) begin
        position_next = (position == 4'd9) ? 4'd0 : position + 4'd1;
        if (position == 4'd9) begin
          if (~value_valid_5) begin
            active_next = 1'b0;
          end else if (value_5 == 6'd43) begin
            active_next = 1'b0;
            if (have_last & (check == last_value) & (length != 5'd0) & symbology_enable[4]) begin
              found_next = 1'b1;
            end
          end else if (have_last & (length == 5'd30)) begin
            active_next = 1'b0;
          end else begin
            take_value = 1'b1;
            have_last_next = 1'b1;
            if (have_last) begin
              text_write = 1'b1;
              length_next = length + 5'd1;
              check_next = (check_sum >= 7'd43) ? 6'(check_sum - 7'd43) : check_sum[5:0];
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
      have_last <= have_last_next;
      check <= check_next;
      length <= length_next;
      if (take_value) begin
        last_value <= value_5;
      end
      if (text_write) begin
        text[length] <= ascii_lookup;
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

  // The text and its length hold while the beat waits, because the pipeline is stopped.
  always_comb begin
    cand_chars = '0;
    for (int i = 0; i < 30; i++) begin
      if (5'(i) < length) begin
        cand_chars[8*i +: 8] = text[i];
      end
    end
  end

  assign cand_symbology = 3'd4;
  assign cand_length = length;
  assign cand_gs1 = 1'b0;
  assign decoder_active = rst | elem_valid | pipeline_busy | item_valid | line_end;

endmodule
