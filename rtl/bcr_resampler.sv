// Bilinear resampler in two multiply stages, first along x and then along y, each the sum of two
// products of a value and a 5-bit weight. The pixels arrive registered from pixel select, and the
// sample leaves from the output flops two cycles later.
module bcr_resampler (
  input  logic            clk,
  input  logic            rst,
  input  logic            pixel_valid,
  input  logic            pixel_in_tile,
  input  logic [7:0]      pixel_index,
  input  logic            pixel_last,
  input  logic [3:0][7:0] pixels,
  input  logic [3:0]      fraction_x,
  input  logic [3:0]      fraction_y,
  output logic            sample_valid,
  output logic            sample_in_tile,
  output logic [7:0]      sample_value,
  output logic [7:0]      sample_index,
  output logic            sample_last,
  output logic            busy
);

  // stage 1: pixels
  logic            valid_1;
  logic            in_tile_1;
  logic [7:0]      index_1;
  logic            last_1;
  logic [3:0][7:0] pixels_1;
  logic [3:0]      fraction_x_1;
  logic [3:0]      fraction_y_1;

  // stage 2: rows interpolated along x, 8.4 fixed point
  logic            valid_2;
  logic            in_tile_2;
  logic [7:0]      index_2;
  logic            last_2;
  logic [11:0]     top_2;
  logic [11:0]     bottom_2;
  logic [3:0]      fraction_y_2;

  logic [4:0]      weight_left;
  logic [4:0]      weight_top;
  logic [16:0]     value_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      valid_1 <= pixel_valid;
      valid_2 <= valid_1;
      sample_valid <= valid_2;
    end
  end

  assign busy = valid_1 | valid_2 | sample_valid;

  always_ff @(posedge clk) begin
    in_tile_1 <= pixel_in_tile;
    index_1 <= pixel_index;
    last_1 <= pixel_last;
    pixels_1 <= pixels;
    fraction_x_1 <= fraction_x;
    fraction_y_1 <= fraction_y;
  end

  // Both products of a stage are summed in one tree: a difference ahead of the multiplier would
  // put a carry chain in series with it.
  assign weight_left = 5'd16 - 5'(fraction_x_1);

  always_ff @(posedge clk) begin
    in_tile_2 <= in_tile_1;
    index_2 <= index_1;
    last_2 <= last_1;
    top_2 <= 12'(pixels_1[0] * weight_left + pixels_1[1] * fraction_x_1);
    bottom_2 <= 12'(pixels_1[2] * weight_left + pixels_1[3] * fraction_x_1);
    fraction_y_2 <= fraction_y_1;
  end

  // along y, rounded to 8 bits
  assign weight_top = 5'd16 - 5'(fraction_y_2);
  assign value_sum = 17'(top_2 * weight_top + bottom_2 * fraction_y_2 + 17'd128);

  always_ff @(posedge clk) begin
    sample_in_tile <= in_tile_2;
    sample_index <= index_2;
    sample_last <= last_2;
    sample_value <= in_tile_2 ? value_sum[15:8] : 8'd0;
  end

endmodule
