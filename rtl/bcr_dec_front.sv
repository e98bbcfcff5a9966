// Decoder input: element window and line bookkeeping
module bcr_dec_front #(
  parameter int DEPTH = 9
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  logic                   elem_valid,
  input  logic                   elem_colour,
  input  logic [14:0]            elem_width,
  input  logic                   elem_first,
  input  logic                   elem_last,
  input  logic                   elem_empty,
  input  logic [3:0]             elem_line,
  input  logic [15:0]            elem_tile,
  input  logic                   elem_tile_end,
  output logic [DEPTH-1:0][11:0] window_width,
  output logic [DEPTH-1:0]       window_dark,
  output logic [3:0]             window_count,
  output logic                   item_valid,
  output logic                   item_element,
  output logic                   item_first,
  output logic                   item_last,
  output logic [3:0]             item_line,
  output logic [15:0]            item_tile,
  output logic                   item_tile_end
);

  logic        accept;
  logic        element;
  logic [11:0] width_clamped;

  assign accept = elem_valid & advance;
  assign element = accept & ~elem_empty;

  // Widths above 4095 sixteenths are longer than any line, so they are clamped to 12 bits.
  assign width_clamped = (elem_width[14:12] != 3'd0) ? 12'hFFF : elem_width[11:0];

  // window, newest element at index 0
  always_ff @(posedge clk) begin
    if (element) begin
      window_width <= {window_width[DEPTH-2:0], width_clamped};
      window_dark <= {window_dark[DEPTH-2:0], elem_colour};
    end
  end

  // elements of the line so far, saturating at the window depth
  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= 4'd0;
    end else if (accept) begin
      if (elem_empty) begin
        window_count <= 4'd0;
      end else if (elem_first) begin
        window_count <= 4'd1;
      end else if (window_count != 4'(DEPTH)) begin
        window_count <= window_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= elem_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      item_element <= ~elem_empty;
      item_first <= elem_first;
      item_last <= elem_last;
      item_line <= elem_line;
      item_tile <= elem_tile;
      item_tile_end <= elem_tile_end;
    end
  end

endmodule
