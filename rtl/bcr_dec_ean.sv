// EAN-13, EAN-8 and UPC-A decoder. Every element closes a window whose character (two edge-to-similar-edge
// distances over a 7-module frame), start guard, centre guard and end guard tests are computed in four
// pipeline stages. A state machine then walks the symbol from a start guard, taking a character every four
// elements, and keeps both EAN-8 and EAN-13 open until the centre guard decides. One beat leaves per line.
module bcr_dec_ean (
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
  logic [8:0][11:0] w;
  logic [8:0]       dark;
  logic [3:0]       count;
  logic             item_valid;
  logic             item_element;
  logic             item_first;
  logic             item_last;
  logic [3:0]       item_line;
  logic [15:0]      item_tile;
  logic             item_tile_end;

  bcr_dec_front #(.DEPTH(9)) u_front (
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

  // Sums (stage 2)
  logic [12:0] t1_2;
  logic [12:0] t2_2;
  logic [12:0] bars_2;
  logic [13:0] total_2;
  logic [13:0] guard_2;
  logic [11:0] quiet_2;
  logic [11:0] w0_2;
  logic [11:0] w1_2;
  logic [11:0] w2_2;
  logic        start_shape_2;
  logic [13:0] centre_char_2;
  logic [13:0] centre_part_2;
  logic        centre_count_2;
  logic [13:0] end_char_2;
  logic        end_count_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      t1_2 <= 13'(w[3]) + 13'(w[2]);
      t2_2 <= 13'(w[2]) + 13'(w[1]);
      bars_2 <= 13'(w[2]) + 13'(w[0]);
      total_2 <= (14'(w[3]) + 14'(w[2])) + (14'(w[1]) + 14'(w[0]));
      guard_2 <= (14'(w[2]) + 14'(w[1])) + 14'(w[0]);
      quiet_2 <= w[3];
      w0_2 <= w[0];
      w1_2 <= w[1];
      w2_2 <= w[2];
      start_shape_2 <= (count >= 4'd4) & ~dark[3] & dark[0];
      centre_char_2 <= (14'(w[8]) + 14'(w[7])) + (14'(w[6]) + 14'(w[5]));
      centre_part_2 <= (14'(w[4]) + 14'(w[3])) + (14'(w[2]) + 14'(w[1]));
      centre_count_2 <= count >= 4'd9;
      end_char_2 <= (14'(w[6]) + 14'(w[5])) + (14'(w[4]) + 14'(w[3]));
      end_count_2 <= count >= 4'd7;
    end
  end

  // Scaled distances and start guard (stage 3)
  logic [18:0] t1_scaled_3;
  logic [18:0] t2_scaled_3;
  logic [16:0] bars_scaled_3;
  logic [13:0] total_3;
  logic [17:0] total12_3;
  logic [18:0] total21_3;
  logic [18:0] total28_3;
  logic [19:0] total35_3;
  logic [19:0] total44_3;
  logic [16:0] total6_3;
  logic        start_shape_3;
  logic [13:0] quiet3_3;
  logic [16:0] guard5_3;
  logic [14:0] centre_guard_3;
  logic [13:0] centre_char_3;
  logic        centre_count_3;
  logic [17:0] end_guard_scaled_3;
  logic [15:0] end_low_3;
  logic [17:0] end_high_3;
  logic        end_count_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      t1_scaled_3 <= (19'(t1_2) << 6) - (19'(t1_2) << 3);
      t2_scaled_3 <= (19'(t2_2) << 6) - (19'(t2_2) << 3);
      bars_scaled_3 <= (17'(bars_2) << 4) - (17'(bars_2) << 1);
      total_3 <= total_2;
      total12_3 <= (18'(total_2) << 3) + (18'(total_2) << 2);
      total21_3 <= ((19'(total_2) << 4) + (19'(total_2) << 2)) + 19'(total_2);
      total28_3 <= (19'(total_2) << 5) - (19'(total_2) << 2);
      total35_3 <= ((20'(total_2) << 5) + (20'(total_2) << 1)) + 20'(total_2);
      total44_3 <= ((20'(total_2) << 5) + (20'(total_2) << 3)) + (20'(total_2) << 2);
      total6_3 <= (17'(total_2) << 2) + (17'(total_2) << 1);
      start_shape_3 <= start_shape_2 & ({1'b0, w0_2, 1'b0} <= guard_2) & ({1'b0, w1_2, 1'b0} <= guard_2)
                     & ({1'b0, w2_2, 1'b0} <= guard_2);
      quiet3_3 <= (14'(quiet_2) << 1) + 14'(quiet_2);
      guard5_3 <= (17'(guard_2) << 2) + 17'(guard_2);
      centre_guard_3 <= 15'(centre_part_2) + 15'(w0_2);
      centre_char_3 <= centre_char_2;
      centre_count_3 <= centre_count_2;
      end_guard_scaled_3 <= (18'(guard_2) << 4) - (18'(guard_2) << 1);
      end_low_3 <= (16'(end_char_2) << 1) + 16'(end_char_2);
      end_high_3 <= (18'(end_char_2) << 3) + 18'(end_char_2);
      end_count_3 <= end_count_2;
    end
  end

  // Module counts, guards (stage 4)
  logic [2:0]  t1_modules_4;
  logic [2:0]  t2_modules_4;
  logic        narrow_l_4;
  logic        narrow_g_4;
  logic        start_4;
  logic        end_4;
  logic [15:0] centre_guard2_4;
  logic [18:0] centre_guard14_4;
  logic [13:0] centre_char_4;
  logic [17:0] centre_char13_4;
  logic        centre_count_4;

  // Edge distance in modules: 0 invalid, else 2 .. 5 with boundaries at 1.5, 2.625, 3.5, 4.375 and 5.5
  function automatic logic [2:0] modules_of(input logic [18:0] scaled, input logic [17:0] total12,
                                            input logic [18:0] total21, input logic [18:0] total28,
                                            input logic [19:0] total35, input logic [19:0] total44);
    logic [2:0] modules;
    if (scaled < 19'(total12)) begin
      modules = 3'd0;
    end else if (scaled < total21) begin
      modules = 3'd2;
    end else if (scaled < total28) begin
      modules = 3'd3;
    end else if (20'(scaled) < total35) begin
      modules = 3'd4;
    end else if (20'(scaled) < total44) begin
      modules = 3'd5;
    end else begin
      modules = 3'd0;
    end
    return modules;
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      t1_modules_4 <= modules_of(t1_scaled_3, total12_3, total21_3, total28_3, total35_3, total44_3);
      t2_modules_4 <= modules_of(t2_scaled_3, total12_3, total21_3, total28_3, total35_3, total44_3);
      narrow_l_4 <= bars_scaled_3 < (17'(total_3) << 3);
      narrow_g_4 <= bars_scaled_3 < total6_3;
      start_4 <= start_shape_3 & (17'(quiet3_3) >= guard5_3);
      end_4 <= end_count_3 & (end_guard_scaled_3 >= 18'(end_low_3)) & (end_guard_scaled_3 <= end_high_3);
      centre_guard2_4 <= 16'(centre_guard_3) << 1;
      centre_guard14_4 <= (19'(centre_guard_3) << 4) - (19'(centre_guard_3) << 1);
      centre_char_4 <= centre_char_3;
      centre_char13_4 <= ((18'(centre_char_3) << 3) + (18'(centre_char_3) << 2)) + 18'(centre_char_3);
      centre_count_4 <= centre_count_3;
    end
  end

  // Character table and centre guard (stage 5)
  logic [3:0] digit_5;
  logic       even_5;
  logic       char_valid_5;
  logic       start_5;
  logic       end_5;
  logic       centre_5;
  logic [3:0] digit_lookup;
  logic       even_lookup;

  always_comb begin
    digit_lookup = 4'd0;
    even_lookup = 1'b0;
    case ({t1_modules_4[1:0], t2_modules_4[1:0]})
      {2'd2, 2'd2}: begin digit_lookup = 4'd6; even_lookup = 1'b0; end
      {2'd2, 2'd3}: begin digit_lookup = 4'd0; even_lookup = 1'b1; end
      {2'd2, 2'd0}: begin digit_lookup = 4'd4; even_lookup = 1'b0; end
      {2'd2, 2'd1}: begin digit_lookup = 4'd3; even_lookup = 1'b1; end
      {2'd3, 2'd2}: begin digit_lookup = 4'd9; even_lookup = 1'b1; end
      {2'd3, 2'd1}: begin digit_lookup = 4'd5; even_lookup = 1'b0; end
      {2'd0, 2'd2}: begin digit_lookup = 4'd9; even_lookup = 1'b0; end
      {2'd0, 2'd1}: begin digit_lookup = 4'd5; even_lookup = 1'b1; end
      {2'd1, 2'd2}: begin digit_lookup = 4'd6; even_lookup = 1'b1; end
      {2'd1, 2'd3}: begin digit_lookup = 4'd0; even_lookup = 1'b0; end
      {2'd1, 2'd0}: begin digit_lookup = 4'd4; even_lookup = 1'b1; end
      {2'd1, 2'd1}: begin digit_lookup = 4'd3; even_lookup = 1'b0; end
      // ambiguous pairs, told apart by the bars: 3 or 5 modules in class L, 2 or 4 in class G
      {2'd3, 2'd3}: begin digit_lookup = narrow_l_4 ? 4'd2 : 4'd8; even_lookup = 1'b0; end
      {2'd0, 2'd0}: begin digit_lookup = narrow_l_4 ? 4'd1 : 4'd7; even_lookup = 1'b0; end
      {2'd3, 2'd0}: begin digit_lookup = narrow_g_4 ? 4'd7 : 4'd1; even_lookup = 1'b1; end
      {2'd0, 2'd3}: begin digit_lookup = narrow_g_4 ? 4'd8 : 4'd2; even_lookup = 1'b1; end
      default: begin digit_lookup = 4'd0; even_lookup = 1'b0; end
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      digit_5 <= digit_lookup;
      even_5 <= even_lookup;
      char_valid_5 <= (t1_modules_4 != 3'd0) & (t2_modules_4 != 3'd0);
      start_5 <= start_4;
      end_5 <= end_4;
      centre_5 <= centre_count_4 & (centre_guard2_4 >= 16'(centre_char_4))
                & (19'(centre_guard14_4) <= 19'(centre_char13_4));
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
  logic             left;
  logic             mode8;
  logic             alive13;
  logic [4:0]       position;
  logic [3:0]       digit_count;
  logic [11:0][3:0] digits;
  logic [5:0]       parity;
  logic [3:0]       acc;
  logic [3:0]       acc8;
  logic [3:0]       first_digit;

  logic             active_next;
  logic             found_next;
  logic             left_next;
  logic             mode8_next;
  logic             alive13_next;
  logic [4:0]       position_next;
  logic [3:0]       digit_count_next;
  logic [5:0]       parity_next;
  logic [3:0]       acc_next;
  logic [3:0]       acc8_next;
  logic [3:0]       first_digit_next;
  logic             digit_write;
  logic             found_write;
  logic [2:0]       found_symbology;
  logic [4:0]       found_length;
  logic             found_ean13;

  logic [4:0] stepped;
  logic [2:0] char_index;
  logic       boundary;
  logic [5:0] weighted;
  logic [3:0] acc_added;
  logic [4:0] check_sum;
  logic [3:0] pattern_digit;
  logic       pattern_valid;

  assign stepped = position + 5'd1;
  assign char_index = stepped[4:2];
  assign boundary = (stepped[1:0] == 2'd0) & (char_index != 3'd0)
                  & (char_index <= (left ? 3'd6 : (mode8 ? 3'd4 : 3'd6)));

  // checksum weight 3 on odd characters of each half
  assign weighted = char_index[0] ? ((6'(digit_5) << 1) + 6'(digit_5)) : 6'(digit_5);

  always_comb begin
    logic [5:0] sum;
    sum = 6'(acc) + weighted;
    if (sum >= 6'd30) begin
      acc_added = 4'(sum - 6'd30);
    end else if (sum >= 6'd20) begin
      acc_added = 4'(sum - 6'd20);
    end else if (sum >= 6'd10) begin
      acc_added = 4'(sum - 6'd10);
    end else begin
      acc_added = sum[3:0];
    end
  end

  assign check_sum = 5'(acc) + 5'(first_digit);

  // first EAN-13 digit from the parity of the left half (character 1 in the top bit)
  always_comb begin
    pattern_valid = 1'b1;
    pattern_digit = 4'd0;
    case ({parity[0], parity[1], parity[2], parity[3], parity[4], even_5})
      6'b000000: pattern_digit = 4'd0;
      6'b001011: pattern_digit = 4'd1;
      6'b001101: pattern_digit = 4'd2;
      6'b001110: pattern_digit = 4'd3;
      6'b010011: pattern_digit = 4'd4;
      6'b011001: pattern_digit = 4'd5;
      6'b011100: pattern_digit = 4'd6;
      6'b010101: pattern_digit = 4'd7;
      6'b010110: pattern_digit = 4'd8;
      6'b011010: pattern_digit = 4'd9;
      default: pattern_valid = 1'b0;
    endcase
  end

  always_comb begin
    active_next = active & ~step_first;
    found_next = found & ~step_first;
    left_next = left;
    mode8_next = mode8;
    alive13_next = alive13;
    position_next = position;
    digit_count_next = digit_count;
    parity_next = parity;
    acc_next = acc;
    acc8_next = acc8;
    first_digit_next = first_digit;
    digit_write = 1'b0;
    found_write = 1'b0;
    found_symbology = 3'd0;
    found_length = 5'd13;
    found_ean13 = 1'b0;

    if (step_valid & step_element & ~found_next) begin
      if (start_5) begin
        active_next = 1'b1;
        left_next = 1'b1;
        mode8_next = 1'b0;
        alive13_next = 1'b1;
        position_next = 5'd0;
        digit_count_next = 4'd0;
        parity_next = 6'd0;
        acc_next = 4'd0;
      end else if (active_next) begin
        position_next = stepped;

        // left half
        if (left) begin
          if (boundary) begin
            if (char_index == 3'd5) begin
              acc8_next = acc;
            end
            if (char_valid_5) begin
              digit_write = 1'b1;
              digit_count_next = digit_count + 4'd1;
              parity_next[char_index - 3'd1] = even_5;
              acc_next = acc_added;
            end else if (char_index == 3'd5) begin
              alive13_next = 1'b0;
            end else begin
              active_next = 1'b0;
            end
            if (char_index == 3'd6) begin
              first_digit_next = pattern_digit;
              if (~alive13 | ~pattern_valid) begin
                active_next = 1'b0;
              end
            end
          end
          if (stepped == 5'd21) begin
            if (centre_5 & (parity[3:0] == 4'd0)) begin
              mode8_next = 1'b1;
              left_next = 1'b0;
              position_next = 5'd0;
              digit_count_next = 4'd4;
              acc_next = acc8;
            end else if (~alive13) begin
              active_next = 1'b0;
            end
          end
          if (stepped == 5'd29) begin
            if (centre_5) begin
              left_next = 1'b0;
              position_next = 5'd0;
            end else begin
              active_next = 1'b0;
            end
          end

        // right half
        end else begin
          if (boundary) begin
            if (char_valid_5 & ~even_5) begin
              digit_write = 1'b1;
              digit_count_next = digit_count + 4'd1;
              acc_next = acc_added;
            end else begin
              active_next = 1'b0;
            end
          end
          if (stepped == (mode8 ? 5'd19 : 5'd27)) begin
            active_next = 1'b0;
            if (end_5) begin
              if (mode8) begin
                if ((acc == 4'd0) & symbology_enable[1]) begin
                  found_write = 1'b1;
                  found_symbology = 3'd1;
                  found_length = 5'd8;
                end
              end else if ((check_sum == 5'd0) | (check_sum == 5'd10)) begin
                if ((first_digit == 4'd0) & symbology_enable[2]) begin
                  found_write = 1'b1;
                  found_symbology = 3'd2;
                  found_length = 5'd12;
                end else if (symbology_enable[0]) begin
                  found_write = 1'b1;
                  found_symbology = 3'd0;
                  found_length = 5'd13;
                  found_ean13 = 1'b1;
                end
              end
            end
          end
        end
      end
    end
    if (found_write) begin
      found_next = 1'b1;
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
      left <= left_next;
      mode8 <= mode8_next;
      alive13 <= alive13_next;
      position <= position_next;
      digit_count <= digit_count_next;
      parity <= parity_next;
      acc <= acc_next;
      acc8 <= acc8_next;
      first_digit <= first_digit_next;
      if (digit_write) begin
        digits[digit_count] <= digit_5;
      end
    end
  end

  // Line-end beat
  logic [12:0][3:0] beat_digits;
  logic [2:0]       beat_symbology;
  logic [4:0]       beat_length;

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

  always_ff @(posedge clk) begin
    if (advance & step_valid & found_write) begin
      beat_symbology <= found_symbology;
      beat_length <= found_length;
      if (found_ean13) begin
        beat_digits <= {digits, first_digit};
      end else begin
        beat_digits <= {4'd0, digits};
      end
    end
  end

  // unused character positions read 0
  always_comb begin
    cand_chars = '0;
    for (int i = 0; i < 13; i++) begin
      if (5'(i) < beat_length) begin
        cand_chars[8*i +: 8] = {4'h3, beat_digits[i]};
      end
    end
  end

  assign cand_symbology = beat_symbology;
  assign cand_length = beat_length;
  assign cand_gs1 = 1'b0;
  assign decoder_active = rst | elem_valid | pipeline_busy | item_valid | line_end;

endmodule
