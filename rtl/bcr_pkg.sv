// Engine-wide sizes and the tile bank map
package bcr_pkg;

  // lanes and lines
  localparam int LANES = 3;
  localparam int LINES = 15;
  localparam int BATCHES = (LINES + LANES - 1) / LANES;
  localparam int LINE_SAMPLES = 181;

  // edge lists
  localparam int REGION_WORDS = 256 / LANES;
  localparam int REGION_RECORDS = 2 * REGION_WORDS;

  // tiles and results
  localparam int TILE_TAG_W = 16;
  localparam int MAX_CHARS = 30;

  // Tile banks: bank {row[0], word[1:0]}, address {row[6:1], word[3:2]}. A 2x2 pixel neighborhood
  // touches at most two rows and two adjacent words, so it always spans four different banks.
  function automatic logic [2:0] bank_of(input logic [6:0] row, input logic [3:0] word);
    return {row[0], word[1:0]};
  endfunction

  function automatic logic [7:0] bank_address_of(input logic [6:0] row, input logic [3:0] word);
    return {row[6:1], word[3:2]};
  endfunction

endpackage
