// I2of5 decoder alone: the step held behind a line-end beat, with and without the input rule
module i2of5_held (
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

  logic elem_ready;

  bcr_dec_i2of5 dut (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready, .elem_colour, .elem_width, .elem_first,
    .elem_last, .elem_empty, .elem_line, .elem_tile, .elem_tile_end, .line_end(), .cand_valid(),
    .line_end_tile_end(), .cand_ready, .cand_symbology(), .cand_length(), .cand_chars(), .cand_gs1(),
    .cand_line(), .cand_tile(), .decoder_active()
  );

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (rst);
    end
  end

  logic expect_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b0;
    end else if (elem_valid && elem_ready) begin
      expect_first <= elem_last;
    end
  end

`ifndef FREE_FIRST
  always_comb begin
    if (elem_valid && elem_ready && expect_first) begin
      assume (elem_first);
    end
  end
`endif

  always_comb begin
    if (!init) begin
      assert (!(dut.line_end && dut.step_valid) || dut.step_first);
    end
  end

endmodule
