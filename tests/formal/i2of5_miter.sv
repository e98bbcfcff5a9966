// I2of5 decoder against mutant 103, same inputs, every output compared in every cycle after reset
`define SAME(name) \
  always_comb begin \
    if (init) assume (gold.name == mutant.name); \
    else assert (gold.name == mutant.name); \
  end

module i2of5_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   symbology_enable,
  input  logic         elem_valid,
  input  logic         elem_colour,
  input  logic [14:0]  elem_width,
  input  logic         elem_first,
  input  logic         elem_last,
  input  logic         elem_empty,
  input  logic [3:0]   elem_line,
  input  logic [15:0]  elem_tile,
  input  logic         elem_tile_end,
  input  logic         cand_ready
);

  logic         elem_ready[2];
  logic         line_end[2];
  logic         cand_valid[2];
  logic         line_end_tile_end[2];
  logic [2:0]   cand_symbology[2];
  logic [4:0]   cand_length[2];
  logic [239:0] cand_chars[2];
  logic         cand_gs1[2];
  logic [3:0]   cand_line[2];
  logic [15:0]  cand_tile[2];
  logic         decoder_active[2];

  bcr_dec_i2of5 gold (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready(elem_ready[0]), .elem_colour, .elem_width,
    .elem_first, .elem_last, .elem_empty, .elem_line, .elem_tile, .elem_tile_end, .line_end(line_end[0]),
    .cand_valid(cand_valid[0]), .line_end_tile_end(line_end_tile_end[0]), .cand_ready,
    .cand_symbology(cand_symbology[0]), .cand_length(cand_length[0]), .cand_chars(cand_chars[0]),
    .cand_gs1(cand_gs1[0]), .cand_line(cand_line[0]), .cand_tile(cand_tile[0]),
    .decoder_active(decoder_active[0])
  );

  bcr_dec_i2of5_mutant #(.MUTANT(1)) mutant (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready(elem_ready[1]), .elem_colour, .elem_width,
    .elem_first, .elem_last, .elem_empty, .elem_line, .elem_tile, .elem_tile_end, .line_end(line_end[1]),
    .cand_valid(cand_valid[1]), .line_end_tile_end(line_end_tile_end[1]), .cand_ready,
    .cand_symbology(cand_symbology[1]), .cand_length(cand_length[1]), .cand_chars(cand_chars[1]),
    .cand_gs1(cand_gs1[1]), .cand_line(cand_line[1]), .cand_tile(cand_tile[1]),
    .decoder_active(decoder_active[1])
  );

  // reset in the first cycle
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (rst);
      assume (gold.active == mutant.active);
    end
  end

  // Input rule: the element taken after a line's last one is the first of the next line.
  logic accept;
  logic expect_first;

  assign accept = elem_valid & elem_ready[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b0;
    end else if (accept) begin
      expect_first <= elem_last;
    end
  end

  always_comb begin
    if (accept && expect_first) begin
      assume (elem_first);
    end
  end

  // ports
  always_comb begin
    if (!init) begin
      assert (elem_ready[0] == elem_ready[1]);
      assert (line_end[0] == line_end[1]);
      assert (cand_valid[0] == cand_valid[1]);
      assert (line_end_tile_end[0] == line_end_tile_end[1]);
      assert (cand_symbology[0] == cand_symbology[1]);
      assert (cand_length[0] == cand_length[1]);
      assert (cand_chars[0] == cand_chars[1]);
      assert (cand_gs1[0] == cand_gs1[1]);
      assert (cand_line[0] == cand_line[1]);
      assert (cand_tile[0] == cand_tile[1]);
      assert (decoder_active[0] == decoder_active[1]);
    end
  end

  // Both copies power up in the same state, as one chip would. Only active may differ later.
  `SAME(u_front.window_width)
  `SAME(u_front.window_dark)
  `SAME(u_front.window_count)
  `SAME(u_front.item_valid)
  `SAME(u_front.item_element)
  `SAME(u_front.item_first)
  `SAME(u_front.item_last)
  `SAME(u_front.item_line)
  `SAME(u_front.item_tile)
  `SAME(u_front.item_tile_end)
  `SAME(scaled_2)
  `SAME(front_2)
  `SAME(middle_2)
  `SAME(back_2)
  `SAME(guard_2)
  `SAME(quiet_2)
  `SAME(guard_copy_2)
  `SAME(start_shape_2)
  `SAME(stop_shape_2)
  `SAME(scaled_3)
  `SAME(total_3)
  `SAME(start_3)
  `SAME(stop_shape_3)
  `SAME(total_history)
  `SAME(wide_4)
  `SAME(start_4)
  `SAME(stop_4)
  `SAME(bar_digit_5)
  `SAME(space_digit_5)
  `SAME(pair_valid_5)
  `SAME(start_5)
  `SAME(stop_5)
  `SAME(u_delay.valid)
  `SAME(u_delay.element)
  `SAME(u_delay.first)
  `SAME(u_delay.last)
  `SAME(u_delay.line)
  `SAME(u_delay.tile)
  `SAME(u_delay.tile_end)
  `SAME(element_track)
  `SAME(found)
  `SAME(position)
  `SAME(pairs)
  `SAME(acc)
  `SAME(digits)
  `SAME(line_end)
  `SAME(cand_valid)
  `SAME(cand_line)
  `SAME(cand_tile)
  `SAME(line_end_tile_end)

  // Shadow of the item register and the delay line: was the item taken after a line's last one
  logic       item_after_last;
  logic [3:0] delay_after_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_after_last <= 1'b0;
    end else if (accept) begin
      item_after_last <= expect_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_after_last <= '0;
    end else if (elem_ready[0]) begin
      delay_after_last <= {delay_after_last[2:0], item_after_last};
    end
  end

  // pipeline lemmas
  always_comb begin
    if (!init) begin
      assert (!gold.u_front.item_valid || expect_first == gold.u_front.item_last);
      assert (!item_after_last || gold.u_front.item_first);
      for (int s = 0; s < 4; s++) begin
        assert (!delay_after_last[s] || gold.u_delay.first[s]);
      end
      assert (!(gold.u_delay.valid[0] && gold.u_front.item_valid)
              || item_after_last == gold.u_delay.last[0]);
      for (int s = 1; s < 4; s++) begin
        assert (!(gold.u_delay.valid[s] && gold.u_delay.valid[s - 1])
                || delay_after_last[s - 1] == gold.u_delay.last[s]);
      end
    end
  end

  // The step held behind a line-end beat is empty or a first element, and active only differs
  // while such a first element waits.
  always_comb begin
    if (!init) begin
      assert (!(gold.line_end && gold.step_valid) || gold.step_first);
      assert (gold.active == mutant.active || (gold.step_valid && gold.step_first));
    end
  end

endmodule
