// Line bookkeeping that travels beside a decoder's arithmetic stages
module bcr_dec_delay #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_element,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [3:0]  in_line,
  input  logic [15:0] in_tile,
  input  logic        in_tile_end,
  output logic        out_valid,
  output logic        out_element,
  output logic        out_first,
  output logic        out_last,
  output logic [3:0]  out_line,
  output logic [15:0] out_tile,
  output logic        out_tile_end,
  output logic        any_valid
);

  logic [STAGES-1:0]       valid;
  logic [STAGES-1:0]       element;
  logic [STAGES-1:0]       first;
  logic [STAGES-1:0]       last;
  logic [STAGES-1:0][3:0]  line;
  logic [STAGES-1:0][15:0] tile;
  logic [STAGES-1:0]       tile_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      element <= {element[STAGES-2:0], in_element};
      first <= {first[STAGES-2:0], in_first};
      last <= {last[STAGES-2:0], in_last};
      line <= {line[STAGES-2:0], in_line};
      tile <= {tile[STAGES-2:0], in_tile};
      tile_end <= {tile_end[STAGES-2:0], in_tile_end};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_element = element[STAGES-1];
  assign out_first = first[STAGES-1];
  assign out_last = last[STAGES-1];
  assign out_line = line[STAGES-1];
  assign out_tile = tile[STAGES-1];
  assign out_tile_end = tile_end[STAGES-1];
  assign any_valid = |valid;

endmodule
