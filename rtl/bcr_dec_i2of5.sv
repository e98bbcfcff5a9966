// Interleaved 2 of 5 decoder. Every element closes a ten-element window whose wide elements (more than a
// tenth of the pair width) give the digit of the five bars and the digit of the five spaces. From a start
// pattern behind a quiet zone, a state machine takes a pair every ten elements and, after three pairs or
// more, looks four elements past each pair for the stop pattern and the trailing quiet zone.
module bcr_dec_i2of5 (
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
  logic [13:0][11:0] w;
  logic [13:0]       dark;
  logic [3:0]       count;
  logic             item_valid;
  logic             item_element;
  logic             item_first;
  logic             item_last;
  logic [3:0]       item_line;
  logic [15:0]      item_tile;
  logic             item_tile_end;

  bcr_dec_front #(.DEPTH(14)) u_front (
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

  // Scaled widths and partial sums (stage 2)
  logic [9:0][15:0] scaled_2;
  logic [13:0]      front_2;
  logic [13:0]      middle_2;
  logic [12:0]      back_2;
  logic [13:0]      guard_2;
  logic [11:0]      quiet_2;
  logic [3:0][11:0] guard_copy_2;
  logic             start_shape_2;
  logic             stop_shape_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 10; j++) begin
        scaled_2[j] <= (16'(w[j]) << 3) + (16'(w[j]) << 1);
      end
      front_2 <= (14'(w[9]) + 14'(w[8])) + (14'(w[7]) + 14'(w[6]));
      middle_2 <= (14'(w[5]) + 14'(w[4])) + (14'(w[3]) + 14'(w[2]));
      back_2 <= 13'(w[1]) + 13'(w[0]);
      guard_2 <= (14'(w[3]) + 14'(w[2])) + (14'(w[1]) + 14'(w[0]));
      quiet_2 <= w[4];
      guard_copy_2 <= w[3:0];
      start_shape_2 <= (count >= 4'd5) & ~dark[4] & dark[3];
      stop_shape_2 <= (count >= 4'd14) & dark[3] & ~dark[0];
    end
  end

  // Pair width and start pattern (stage 3)
  logic [9:0][15:0] scaled_3;
  logic [15:0]      total_3;
  logic             start_3;
  logic             stop_shape_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled_3 <= scaled_2;
      total_3 <= (16'(front_2) + 16'(middle_2)) + 16'(back_2);
      start_3 <= start_shape_2 & ({3'b000, quiet_2, 2'b00} >= (17'(guard_2) << 2) + 17'(guard_2))
               & ({1'b0, guard_copy_2[0], 1'b0} <= guard_2) & ({1'b0, guard_copy_2[1], 1'b0} <= guard_2)
               & ({1'b0, guard_copy_2[2], 1'b0} <= guard_2) & ({1'b0, guard_copy_2[3], 1'b0} <= guard_2);
      stop_shape_3 <= stop_shape_2;
    end
  end

  // Wide elements and stop pattern against the pair four elements back (stage 4)
  logic [3:0][15:0] total_history;
  logic [15:0]      pair_before;
  logic [9:0]       wide_4;
  logic             start_4;
  logic             stop_4;
  logic             element_3;

  assign pair_before = total_history[3];

  always_ff @(posedge clk) begin
    if (advance & element_3) begin
      total_history <= {total_history[2:0], total_3};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 10; j++) begin
        wide_4[j] <= scaled_3[j] > total_3;
      end
      start_4 <= start_3;
      stop_4 <= stop_shape_3 & (scaled_3[3] > pair_before) & (scaled_3[2] <= pair_before)
              & (scaled_3[1] <= pair_before) & ((18'(scaled_3[0]) << 1) >= (18'(pair_before) * 18'd5));
    end
  end

  // Digit tables (stage 5)
  function automatic logic [4:0] digit_of(input logic [4:0] pattern);
    logic [4:0] digit;
    digit = 5'd31;
    case (pattern)
      5'b00110: digit = 5'd0;
      5'b10001: digit = 5'd1;
      5'b01001: digit = 5'd2;
      5'b11000: digit = 5'd3;
      5'b00101: digit = 5'd4;
      5'b10100: digit = 5'd5;
      5'b01100: digit = 5'd6;
      5'b00011: digit = 5'd7;
      5'b10010: digit = 5'd8;
      5'b01010: digit = 5'd9;
      default: digit = 5'd31;
    endcase
    return digit;
  endfunction

  logic [4:0] bar_digit;
  logic [4:0] space_digit;
  logic [3:0] bar_digit_5;
  logic [3:0] space_digit_5;
  logic       pair_valid_5;
  logic       start_5;
  logic       stop_5;

  assign bar_digit = digit_of({wide_4[9], wide_4[7], wide_4[5], wide_4[3], wide_4[1]});
  assign space_digit = digit_of({wide_4[8], wide_4[6], wide_4[4], wide_4[2], wide_4[0]});

  always_ff @(posedge clk) begin
    if (advance) begin
      bar_digit_5 <= bar_digit[3:0];
      space_digit_5 <= space_digit[3:0];
      pair_valid_5 <= (bar_digit != 5'd31) & (space_digit != 5'd31);
      start_5 <= start_4;
      stop_5 <= stop_4;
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

  // stage 3 holds an element of the line when the delay line's second stage does
  logic [1:0] element_track;

  always_ff @(posedge clk) begin
    if (advance) begin
      element_track <= {element_track[0], item_valid & item_element};
    end
  end

  assign element_3 = element_track[1];

  // Symbol state (stage 6)
  logic             active;
  logic             found;
  logic [3:0]       position;
  logic [3:0]       pairs;
  logic [3:0]       acc;
  logic [29:0][3:0] digits;

  logic             active_next;
  logic             found_next;
  logic [3:0]       position_next;
  logic [3:0]       pairs_next;
  logic [3:0]       acc_next;
  logic             pair_write;
  logic [5:0]       pair_sum;
  logic [3:0]       pair_added;

  assign pair_sum = (6'(acc) + 6'(space_digit_5)) + ((6'(bar_digit_5) << 1) + 6'(bar_digit_5));

  always_comb begin
    if (pair_sum >= 6'd40) begin
      pair_added = 4'(pair_sum - 6'd40);
    end else if (pair_sum >= 6'd30) begin
      pair_added = 4'(pair_sum - 6'd30);
    end else if (pair_sum >= 6'd20) begin
      pair_added = 4'(pair_sum - 6'd20);
    end else if (pair_sum >= 6'd10) begin
      pair_added = 4'(pair_sum - 6'd10);
    end else begin
      pair_added = pair_sum[3:0];
    end
  end

  always_comb begin
    active_next = active & ~step_first;
    found_next = found & ~step_first;
    position_next = position;
    pairs_next = pairs;
    acc_next = acc;
    pair_write = 1'b0;

    if (step_valid & step_element & ~found_next) begin
      if (start_5) begin
        active_next = 1'b1;
        position_next = 4'd0;
        pairs_next = 4'd0;
        acc_next = 4'd0;
      end else if (active_next) begin
        position_next = (position == 4'd9) ? 4'd0 : position + 4'd1;
        if ((position == 4'd3) & (pairs >= 4'd3) & stop_5) begin
          active_next = 1'b0;
          if ((acc == 4'd0) & symbology_enable[5]) begin
            found_next = 1'b1;
          end
        end else if (position == 4'd9) begin
          if (~pair_valid_5 | (pairs == 4'd15)) begin
            active_next = 1'b0;
          end else begin
            pair_write = 1'b1;
            pairs_next = pairs + 4'd1;
            acc_next = pair_added;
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
      pairs <= pairs_next;
      acc <= acc_next;
      if (pair_write) begin
        digits[{pairs, 1'b0}] <= bar_digit_5;
        digits[{pairs, 1'b1}] <= space_digit_5;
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

  // The digits and the pair count hold while the beat waits, because the pipeline is stopped.
  always_comb begin
    cand_chars = '0;
    for (int i = 0; i < 30; i++) begin
      if (5'(i) < {pairs, 1'b0}) begin
        cand_chars[8*i +: 8] = {4'h3, digits[i]};
      end
    end
  end

  assign cand_symbology = 3'd5;
  assign cand_length = {pairs, 1'b0};
  assign cand_gs1 = 1'b0;
  assign decoder_active = rst | elem_valid | pipeline_busy | item_valid | line_end;

endmodule
