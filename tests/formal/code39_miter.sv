// Code 39 decoder against mutant 90, with the stream's tile tag rules and the vote unit's reading rule
`define SAME(name) \
  always_comb begin \
    if (init) assume (gold.name == mutant.name); \
    else assert (gold.name == mutant.name); \
  end

module code39_miter (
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
  logic [3:0]   cand_line[2];
  logic [15:0]  cand_tile[2];
  logic         decoder_active[2];

  bcr_dec_code39 gold (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready(elem_ready[0]), .elem_colour, .elem_width,
    .elem_first, .elem_last, .elem_empty, .elem_line, .elem_tile, .elem_tile_end, .line_end(line_end[0]),
    .cand_valid(cand_valid[0]), .line_end_tile_end(line_end_tile_end[0]), .cand_ready,
    .cand_symbology(cand_symbology[0]), .cand_length(cand_length[0]), .cand_chars(cand_chars[0]),
    .cand_line(cand_line[0]), .cand_tile(cand_tile[0]), .decoder_active(decoder_active[0])
  );

  bcr_dec_code39_mutant #(.MUTANT(1'b1)) mutant (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready(elem_ready[1]), .elem_colour, .elem_width,
    .elem_first, .elem_last, .elem_empty, .elem_line, .elem_tile, .elem_tile_end, .line_end(line_end[1]),
    .cand_valid(cand_valid[1]), .line_end_tile_end(line_end_tile_end[1]), .cand_ready,
    .cand_symbology(cand_symbology[1]), .cand_length(cand_length[1]), .cand_chars(cand_chars[1]),
    .cand_line(cand_line[1]), .cand_tile(cand_tile[1]), .decoder_active(decoder_active[1])
  );

  // reset in the first cycle
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (rst);
    end
  end

  // Stream rules: the stream starts with a line after reset, and an element that is not a line's
  // first carries the tag of the element before it. With GAP a new tag also needs an empty cycle of
  // the decoder (ready, no element) since the last element.
  logic        transfer;
  logic        started;
  logic        bubble;
  logic [15:0] last_tile;

  assign transfer = elem_valid & elem_ready[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      bubble <= 1'b0;
    end else if (transfer) begin
      started <= 1'b1;
      bubble <= 1'b0;
    end else if (elem_ready[0]) begin
      bubble <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      last_tile <= elem_tile;
    end
  end

  always_comb begin
    if (transfer && !started) begin
      assume (elem_first);
    end
    if (transfer && started && elem_tile != last_tile) begin
      assume (elem_first);
`ifdef GAP
      assume (bubble);
`endif
    end
  end

`ifdef DIRECTED
  // One line of tile 1 that reads *AA* (data A, check A) and ends on a quiet zone, followed at once by
  // the first line of tile 2 (with GAP after one empty cycle). The beat waits one cycle.
  localparam logic [8:0] START = 9'b010010100;
  localparam logic [8:0] CHAR_A = 9'b100001001;

  logic [7:0] cycle = 8'd0;
  logic       line_end_before = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 8'd1;
    line_end_before <= line_end[0];
  end

  logic [7:0]  element;
  logic        element_valid;
  logic        element_dark;
  logic [14:0] element_width;
  logic        element_first;
  logic        element_last;
  logic [15:0] element_tile;
  logic [8:0]  pattern;
  logic [3:0]  offset;

  always_comb begin
`ifdef GAP
    element = (cycle > 8'd41) ? cycle - 8'd2 : cycle - 8'd1;
    element_valid = cycle != 8'd0 && cycle != 8'd42;
`else
    element = cycle - 8'd1;
    element_valid = cycle != 8'd0;
`endif
    offset = 4'((element - 8'd1) % 8'd10);
    pattern = (element < 8'd11 || element > 8'd30) ? START : CHAR_A;
    element_dark = element >= 8'd1 && element <= 8'd39 && offset < 4'd9 && !offset[0];
    element_width = (element == 8'd0 || element == 8'd40) ? 15'd400
                    : (offset < 4'd9 && pattern[4'd8 - offset]) ? 15'd96 : 15'd32;
    element_first = element == 8'd0 || element == 8'd41;
    element_last = element == 8'd40;
    element_tile = (element <= 8'd40) ? 16'd1 : 16'd2;
  end

  always_comb begin
    assume (rst == (cycle == 8'd0));
    assume (symbology_enable == 6'b010000);
    assume (elem_valid == element_valid);
    assume (elem_colour == element_dark);
    assume (elem_width == element_width);
    assume (elem_first == element_first);
    assume (elem_last == element_last);
    assume (!elem_empty);
    assume (elem_line == 4'(element_tile));
    assume (elem_tile == element_tile);
    assume (!elem_tile_end);
    assume (cand_ready == line_end_before);
    cover (line_end[0] && cand_valid[0] && line_end_before);
  end
`endif

  // ports, with cand_tile read only with a beat that carries a candidate
  always_comb begin
    if (!init) begin
      assert (elem_ready[0] == elem_ready[1]);
      assert (line_end[0] == line_end[1]);
      assert (cand_valid[0] == cand_valid[1]);
      assert (line_end_tile_end[0] == line_end_tile_end[1]);
      assert (cand_symbology[0] == cand_symbology[1]);
      assert (cand_length[0] == cand_length[1]);
      assert (cand_chars[0] == cand_chars[1]);
      assert (cand_line[0] == cand_line[1]);
      assert (decoder_active[0] == decoder_active[1]);
`ifdef EVERY_CYCLE
      tile_port: assert (cand_tile[0] == cand_tile[1]);
`else
      tile_port: assert (!(line_end[0] && cand_valid[0]) || cand_tile[0] == cand_tile[1]);
`endif
    end
  end

  // Both copies power up in the same state, as one chip would. Only cand_tile may differ later.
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
  `SAME(copy_2)
  `SAME(front_2)
  `SAME(middle_2)
  `SAME(quiet_2)
  `SAME(start_shape_2)
  `SAME(copy_3)
  `SAME(total_3)
  `SAME(quiet_3)
  `SAME(start_shape_3)
  `SAME(wide_4)
  `SAME(start_quiet_4)
  `SAME(value_5)
  `SAME(value_valid_5)
  `SAME(start_5)
  `SAME(u_delay.valid)
  `SAME(u_delay.element)
  `SAME(u_delay.first)
  `SAME(u_delay.last)
  `SAME(u_delay.line)
  `SAME(u_delay.tile)
  `SAME(u_delay.tile_end)
  `SAME(active)
  `SAME(found)
  `SAME(position)
  `SAME(have_last)
  `SAME(last_value)
  `SAME(check)
  `SAME(length)
  `SAME(text)
  `SAME(line_end)
  `SAME(cand_valid)
  `SAME(cand_line)
  `SAME(line_end_tile_end)

  // The mutant loads cand_tile in every cycle but the one that raises the beat.
  logic        step_end;
  logic        step_end_before;
  logic [15:0] step_tile_before;

  assign step_end = gold.advance & gold.step_valid & gold.step_last;

  always_ff @(posedge clk) begin
    step_end_before <= step_end;
    step_tile_before <= gold.step_tile;
  end

  // Pipeline places from the youngest: the item register, then the four delay stages. A place is
  // seen when it was filled after the stream started.
  logic [3:0]       seen;
  logic [4:0]       place_valid;
  logic [4:0]       place_first;
  logic [4:0]       place_seen;
  logic [4:0][15:0] place_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
    end else if (gold.advance) begin
      seen <= {seen[2:0], started};
    end
  end

  always_comb begin
    place_valid = {gold.u_delay.valid, gold.u_front.item_valid};
    place_first = {gold.u_delay.first, gold.u_front.item_first};
    place_seen = {seen, started};
    place_tile = {gold.u_delay.tile, gold.u_front.item_tile};
  end

  always_comb begin
    if (!init) begin
      assert (!started || gold.u_front.item_tile == last_tile);
      assert (!bubble || !gold.u_front.item_valid);
      for (int k = 0; k < 5; k++) begin
        assert (!place_valid[k] || place_seen[k]);
      end

      // A place's tag differs from the older place's only at a line's first element, and with GAP
      // only behind an empty place.
      for (int k = 0; k < 4; k++) begin
        assert (!place_seen[k + 1] || place_seen[k]);
        assert (place_seen[k + 1] || !place_valid[k] || !place_seen[k] || place_first[k]);
`ifdef GAP
        assert (!place_seen[k + 1] || place_tile[k] == place_tile[k + 1]
                || (place_valid[k] && place_first[k] && !place_valid[k + 1]));
`else
        assert (!place_seen[k + 1] || place_tile[k] == place_tile[k + 1]
                || (place_valid[k] && place_first[k]));
`endif
      end

      assert (step_end_before || mutant.cand_tile == step_tile_before);
`ifdef GAP
      assert (!(gold.line_end && gold.cand_valid) || gold.step_tile == gold.cand_tile);
`endif
    end
  end

endmodule
