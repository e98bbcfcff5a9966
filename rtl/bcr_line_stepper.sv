// Walks a scanline one sample at a time. The register holds the position of the sample waiting
// at the cache lookup together with its pixel row, column and fractions, the row below, the word
// to the right and the cache entries of the four words, which are derived from the next position
// before it is registered so that the lookup starts from flip-flops.
module bcr_line_stepper (
  input  logic               clk,
  input  logic               rst,
  input  logic               line_start,
  input  logic signed [19:0] line_start_x,
  input  logic signed [19:0] line_start_y,
  input  logic signed [11:0] line_step_x,
  input  logic signed [11:0] line_step_y,
  input  logic               advance,
  output logic               step_valid,
  output logic [7:0]         step_index,
  output logic               step_last,
  output logic               step_in_tile,
  output logic [6:0]         step_row,
  output logic [6:0]         step_row_below,
  output logic [6:0]         step_column,
  output logic [3:0]         step_word_right,
  output logic               step_straddle,
  output logic [3:0][2:0]    step_slot,
  output logic [3:0]         step_fraction_x,
  output logic [3:0]         step_fraction_y
);

  localparam logic [7:0] LAST_INDEX = 8'd180;

  logic signed [19:0] position_x;
  logic signed [19:0] position_y;
  logic signed [11:0] step_x;
  logic signed [11:0] step_y;
  logic signed [19:0] next_x;
  logic signed [19:0] next_y;
  logic               load;
  logic [1:0]         next_row_below;
  logic               next_straddle;

  assign load = line_start | advance;
  assign next_x = line_start ? line_start_x : position_x + 20'(step_x);
  assign next_y = line_start ? line_start_y : position_y + 20'(step_y);
  assign next_row_below = next_y[11:10] + 2'd1;
  assign next_straddle = next_x[12:10] == 3'd7;

  always_ff @(posedge clk) begin
    if (line_start) begin
      step_x <= line_step_x;
      step_y <= line_step_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (line_start) begin
      step_valid <= 1'b1;
    end else if (advance & step_last) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      position_x <= next_x;
      position_y <= next_y;
      step_index <= line_start ? 8'd0 : step_index + 8'd1;
      step_last <= line_start ? 1'b0 : step_index == LAST_INDEX - 8'd1;
      step_in_tile <= in_tile(next_x) & in_tile(next_y);
      step_row_below <= next_y[16:10] + 7'd1;
      step_column <= next_x[16:10];
      step_word_right <= next_x[16:13] + 4'(next_straddle);
      step_straddle <= next_straddle;
      step_slot[0] <= {next_y[11:10], next_x[13]};
      step_slot[1] <= {next_y[11:10], next_x[13] ^ next_straddle};
      step_slot[2] <= {next_row_below, next_x[13]};
      step_slot[3] <= {next_row_below, next_x[13] ^ next_straddle};
      step_row <= next_y[16:10];
      step_fraction_x <= next_x[9:6];
      step_fraction_y <= next_y[9:6];
    end
  end

  // integer part in 0..126, so that the 2x2 neighborhood lies inside the tile
  function automatic logic in_tile(input logic signed [19:0] position);
    return (position[19:17] == 3'd0) & (position[16:10] != 7'd127);
  endfunction

endmodule
