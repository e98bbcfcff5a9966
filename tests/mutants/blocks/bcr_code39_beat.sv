// Code 39 decoder seen as the vote unit sees it, fed by an element stream that keeps the stream rules
module bcr_code39_beat #(
  parameter bit MUTANT = 1'b0,
  parameter bit RULE = 1'b1,
  parameter bit GAP = 1'b0
) (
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
  output logic [3:0]   cand_line,
  output logic [15:0]  cand_tile,
  output logic         decoder_active
);

  // stream side
  logic        transfer;
  logic        started;
  logic        bubble;
  logic [15:0] last_tile;
  logic        stream_first;
  logic        new_tag;
  logic [15:0] stream_tile;

  assign transfer = elem_valid & elem_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      bubble <= 1'b0;
      last_tile <= '0;
    end else if (transfer) begin
      started <= 1'b1;
      bubble <= 1'b0;
      last_tile <= stream_tile;
    end else if (elem_ready) begin
      bubble <= 1'b1;
    end
  end

  // The stream starts with a line after reset, and only the first element of a line may bring a new
  // tile tag. With GAP the decoder must also have taken an empty cycle since the last element, which
  // the edge store gives between tiles but does not specify.
  assign stream_first = elem_first | (RULE & !started);
  assign new_tag = stream_first & (!GAP | bubble | !started);
  assign stream_tile = (!RULE || new_tag) ? elem_tile : last_tile;

  // vote side: the tag is read only with a beat that carries a candidate
  logic [15:0] beat_tile;

  assign cand_tile = (!RULE || (line_end & cand_valid)) ? beat_tile : '0;

  // Only the patched copy has the MUTANT parameter, so the real unit is instantiated without it.
  if (MUTANT) begin : g_decoder
    bcr_dec_code39 #(.MUTANT(1'b1)) u_dec_code39 (
      .clk              (clk),
      .rst              (rst),
      .symbology_enable (symbology_enable),
      .elem_valid       (elem_valid),
      .elem_ready       (elem_ready),
      .elem_colour      (elem_colour),
      .elem_width       (elem_width),
      .elem_first       (stream_first),
      .elem_last        (elem_last),
      .elem_empty       (elem_empty),
      .elem_line        (elem_line),
      .elem_tile        (stream_tile),
      .elem_tile_end    (elem_tile_end),
      .line_end         (line_end),
      .cand_valid       (cand_valid),
      .line_end_tile_end(line_end_tile_end),
      .cand_ready       (cand_ready),
      .cand_symbology   (cand_symbology),
      .cand_length      (cand_length),
      .cand_chars       (cand_chars),
      .cand_line        (cand_line),
      .cand_tile        (beat_tile),
      .decoder_active   (decoder_active)
    );
  end else begin : g_decoder
    bcr_dec_code39 u_dec_code39 (
      .clk              (clk),
      .rst              (rst),
      .symbology_enable (symbology_enable),
      .elem_valid       (elem_valid),
      .elem_ready       (elem_ready),
      .elem_colour      (elem_colour),
      .elem_width       (elem_width),
      .elem_first       (stream_first),
      .elem_last        (elem_last),
      .elem_empty       (elem_empty),
      .elem_line        (elem_line),
      .elem_tile        (stream_tile),
      .elem_tile_end    (elem_tile_end),
      .line_end         (line_end),
      .cand_valid       (cand_valid),
      .line_end_tile_end(line_end_tile_end),
      .cand_ready       (cand_ready),
      .cand_symbology   (cand_symbology),
      .cand_length      (cand_length),
      .cand_chars       (cand_chars),
      .cand_line        (cand_line),
      .cand_tile        (beat_tile),
      .decoder_active   (decoder_active)
    );
  end

endmodule
