// Code 128 decoder against mutant 98 with the same inputs
`define SAME(name) \
  always_comb begin \
    if (init) assume (gold.name == mutant.name); \
    else assert (gold.name == mutant.name); \
  end

module code128_miter (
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

  bcr_dec_code128 gold (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready(elem_ready[0]), .elem_colour, .elem_width,
    .elem_first, .elem_last, .elem_empty, .elem_line, .elem_tile, .elem_tile_end, .line_end(line_end[0]),
    .cand_valid(cand_valid[0]), .line_end_tile_end(line_end_tile_end[0]), .cand_ready,
    .cand_symbology(cand_symbology[0]), .cand_length(cand_length[0]), .cand_chars(cand_chars[0]),
    .cand_gs1(cand_gs1[0]), .cand_line(cand_line[0]), .cand_tile(cand_tile[0]),
    .decoder_active(decoder_active[0])
  );

  bcr_dec_code128_mutant mutant (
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
    end
  end

  // ports after the reset cycle, the beat's fields while the beat is valid
  always_comb begin
    if (!init) begin
      assert (elem_ready[0] == elem_ready[1]);
      assert (line_end[0] == line_end[1]);
      assert (decoder_active[0] == decoder_active[1]);
    end
    if (!init && line_end[0]) begin
      assert (cand_valid[0] == cand_valid[1]);
      assert (line_end_tile_end[0] == line_end_tile_end[1]);
      assert (cand_symbology[0] == cand_symbology[1]);
      assert (cand_length[0] == cand_length[1]);
      assert (cand_chars[0] == cand_chars[1]);
      assert (cand_gs1[0] == cand_gs1[1]);
      assert (cand_line[0] == cand_line[1]);
      assert (cand_tile[0] == cand_tile[1]);
    end
  end

  // Both copies power up in the same state, as one chip would. The registers without reset would
  // otherwise start apart, and cand_length would show it on the real RTL too.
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
  `SAME(pair_2)
  `SAME(front_2)
  `SAME(back_2)
  `SAME(quiet_2)
  `SAME(start_shape_2)
  `SAME(scaled_3)
  `SAME(total_3)
  `SAME(quiet11_3)
  `SAME(start_shape_3)
  `SAME(scaled_4)
  `SAME(threshold_4)
  `SAME(quiet11_4)
  `SAME(total5_4)
  `SAME(start_shape_4)
  `SAME(modules_5)
  `SAME(start_quiet_5)
  `SAME(value_6)
  `SAME(value_valid_6)
  `SAME(start_6)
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
  `SAME(char_count)
  `SAME(have_last)
  `SAME(last_value)
  `SAME(code_set)
  `SAME(shift)
  `SAME(length)
  `SAME(text)
  `SAME(gs1)
  `SAME(product_valid)
  `SAME(product)
  `SAME(folded_valid)
  `SAME(folded)
  `SAME(residue_valid)
  `SAME(residue)
  `SAME(check)
  `SAME(line_end)
  `SAME(cand_line)
  `SAME(cand_tile)
  `SAME(line_end_tile_end)

  // The reset cycle can load cand_valid from a power-up state that breaks the invariant, so the two
  // copies only agree on it once a beat has loaded it again.
  always_comb begin
    if (!init && line_end[0]) begin
      assert (gold.cand_valid == mutant.cand_valid);
    end
  end

  // the stop check invariant of the real copy
  always_comb begin
    if (!init) begin
      assert (!gold.active || gold.have_last || gold.length == 5'd0);
    end
  end

  // length bound kept by the overflow check
  always_comb begin
    if (!init) begin
      assert (!gold.active || gold.length <= 5'd30);
    end
  end

endmodule
