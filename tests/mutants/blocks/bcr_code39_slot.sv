// Code 39 decoder of one direction behind its clock gate, wired as in bcr_engine
module bcr_code39_slot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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

  logic decoder_clk;

  bcr_clock_gate u_gate_code39 (
    .clk        (clk),
    .enable     (decoder_active | rst),
    .test_enable(scan_en),
    .gated_clk  (decoder_clk)
  );

  bcr_dec_code39 u_dec_code39 (
    .clk              (decoder_clk),
    .rst              (rst),
    .symbology_enable (symbology_enable),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_colour      (elem_colour),
    .elem_width       (elem_width),
    .elem_first       (elem_first),
    .elem_last        (elem_last),
    .elem_empty       (elem_empty),
    .elem_line        (elem_line),
    .elem_tile        (elem_tile),
    .elem_tile_end    (elem_tile_end),
    .line_end         (line_end),
    .cand_valid       (cand_valid),
    .line_end_tile_end(line_end_tile_end),
    .cand_ready       (cand_ready),
    .cand_symbology   (cand_symbology),
    .cand_length      (cand_length),
    .cand_chars       (cand_chars),
    .cand_gs1         (cand_gs1),
    .cand_line        (cand_line),
    .cand_tile        (cand_tile),
    .decoder_active   (decoder_active)
  );

endmodule
