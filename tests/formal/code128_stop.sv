// Code 128 stop check: have_last is 0 only while length is 0
module code128_stop (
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

  bcr_dec_code128 dut (
    .clk, .rst, .symbology_enable, .elem_valid, .elem_ready(), .elem_colour, .elem_width, .elem_first,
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

  // The weak form drops the length term, which a start makes false at once.
  always_comb begin
    if (!init) begin
`ifdef WEAK
      assert (!dut.active || dut.have_last);
`else
      assert (!dut.active || dut.have_last || dut.length == 5'd0);
`endif
    end
  end

endmodule
