// Direct-mapped cache of tile words for one lane: 8 entries, indexed by row[1:0] and word[0], so
// the up to four words of a sample's 2x2 neighborhood always fall in four different entries. The
// lookup allocates a missing word at most once per port (row parity) and cycle and accepts the
// sample when each of its words hits or is allocated in that cycle. An entry is reallocated only
// once the last sample that referenced it has left pixel select, which keeps every word that a
// sample in flight still needs. The fill of a word sets its filled bit at the end of the cycle,
// and pixel select waits for the filled bits, without a bypass.
module bcr_word_cache
  import bcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  line_start,

  // lookup of the sample at the stepper
  input  logic                  lookup_valid,
  input  logic                  lookup_in_tile,
  input  logic [7:0]            lookup_index,
  input  logic [6:0]            lookup_row,
  input  logic [6:0]            lookup_row_below,
  input  logic [6:0]            lookup_column,
  input  logic [3:0]            lookup_word_right,
  input  logic                  lookup_straddle,
  input  logic [3:0][2:0]       lookup_slot,
  input  logic [1:0]            port_space,
  input  logic                  queue_space,
  output logic                  lookup_accept,
  output logic [1:0]            push_valid,
  output logic [1:0][2:0]       push_bank,
  output logic [1:0][7:0]       push_address,
  output logic [1:0][1:0]       push_slot,

  // fills, per port
  input  logic [1:0]            fill_valid,
  input  logic [1:0][1:0]       fill_slot,
  input  logic [1:0][63:0]      fill_data,

  // pixel select of the oldest sample
  input  logic                  read_valid,
  input  logic                  read_in_tile,
  input  logic [1:0]            read_row,
  input  logic [3:0]            read_column,
  output logic                  read_ready,
  input  logic                  read_take,
  output logic [3:0][7:0]       read_pixels
);

  // entry state
  logic [7:0]        allocated;
  logic [7:0]        filled;
  logic [7:0]        busy_entry;
  logic [7:0][7:0]   tag;
  logic [7:0][7:0]   last_user;
  logic [7:0][63:0]  data;
  logic [7:0]        retire_index;

  // the four words of the sample: bit 1 picks row yi + 1, bit 0 the right-hand word
  logic [6:0]        row_below;
  logic [3:0]        word_left;
  logic [3:0]        word_right;
  logic              straddle;
  logic [3:0]        needed;
  logic [3:0][2:0]   word_slot;
  logic [3:0][7:0]   word_tag;
  logic [3:0]        hit;
  logic [3:0]        busy;
  logic [3:0]        miss;
  logic [3:0]        allocate;
  logic [3:0]        word_ready;
  logic [3:0][6:0]   word_row;
  logic [3:0][3:0]   word_column;

  assign row_below = lookup_row_below;
  assign word_left = lookup_column[6:3];
  assign straddle = lookup_straddle;
  assign word_right = lookup_word_right;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word_row[q] = q[1] ? row_below : lookup_row;
      word_column[q] = q[0] ? word_right : word_left;
      needed[q] = lookup_valid & lookup_in_tile & (!q[0] | straddle);
      word_slot[q] = lookup_slot[q];
      word_tag[q] = {word_row[q][6:2], word_column[q][3:1]};
      hit[q] = allocated[word_slot[q]] & (tag[word_slot[q]] == word_tag[q]);
      busy[q] = busy_entry[word_slot[q]];
      miss[q] = needed[q] & !hit[q];
    end
  end

  // one allocation per port and cycle, upper row first; port p takes the words of parity p,
  // so the two words of one row always go to different ports
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      allocate[q] = miss[q] & !busy[q] & port_space[word_column[q][0]];
    end
    allocate[2] = allocate[2] & !allocate[0];
    allocate[3] = allocate[3] & !allocate[1];
    for (int q = 0; q < 4; q++) begin
      word_ready[q] = !miss[q] | allocate[q];
    end
  end

  assign lookup_accept = lookup_valid & queue_space & (&word_ready);

  // requests to the ports
  logic [1:0][6:0] push_row;
  logic [1:0][3:0] push_column;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (word_left[0] == 1'(p)) begin
        push_valid[p] = allocate[0] | allocate[2];
        push_row[p] = allocate[0] ? lookup_row : row_below;
        push_column[p] = word_left;
      end else begin
        push_valid[p] = allocate[1] | allocate[3];
        push_row[p] = allocate[1] ? lookup_row : row_below;
        push_column[p] = word_right;
      end
      push_bank[p] = bank_of(push_row[p], push_column[p]);
      push_address[p] = bank_address_of(push_row[p], push_column[p]);
      push_slot[p] = push_row[p][1:0];
    end
  end

  // entry updates: fills, then allocations, which never meet in one entry
  always_ff @(posedge clk) begin
    if (rst | line_start) begin
      allocated <= '0;
      filled <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (fill_valid[p]) begin
          filled[{fill_slot[p], 1'(p)}] <= 1'b1;
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (allocate[q]) begin
          allocated[word_slot[q]] <= 1'b1;
          filled[word_slot[q]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (allocate[q]) begin
        tag[word_slot[q]] <= word_tag[q];
      end
      if (lookup_accept & needed[q]) begin
        last_user[word_slot[q]] <= lookup_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (fill_valid[p]) begin
        data[{fill_slot[p], 1'(p)}] <= fill_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | line_start) begin
      retire_index <= '0;
    end else if (read_take) begin
      retire_index <= retire_index + 8'd1;
    end
  end

  // An entry is busy while its last user has not left pixel select. A sample accepted now makes
  // its entries busy, since it has not left yet, and an entry stops being busy when its last user
  // leaves. So the bit needs no magnitude compare, which keeps the accept short.
  logic [7:0] referenced;
  logic [7:0] leaving;

  always_comb begin
    referenced = '0;
    for (int q = 0; q < 4; q++) begin
      if (needed[q]) begin
        referenced[word_slot[q]] = 1'b1;
      end
    end
    for (int e = 0; e < 8; e++) begin
      leaving[e] = read_take & (last_user[e] == retire_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | line_start) begin
      busy_entry <= '0;
    end else begin
      busy_entry <= ({8{lookup_accept}} & referenced) | (busy_entry & ~leaving);
    end
  end

  // pixel select: a 16-pixel window of two words for each row, then two adjacent pixels
  logic [1:0]        read_row_below;
  logic              read_straddle;
  logic [1:0][127:0] window;
  logic [3:0]        right_column;
  logic [3:0]        read_filled;

  assign read_row_below = read_row + 2'd1;
  assign read_straddle = read_column[2:0] == 3'd7;
  assign right_column = read_column + 4'd1;

  always_comb begin
    window[0] = {data[{read_row, 1'b1}], data[{read_row, 1'b0}]};
    window[1] = {data[{read_row_below, 1'b1}], data[{read_row_below, 1'b0}]};
    for (int r = 0; r < 2; r++) begin
      read_pixels[2 * r] = window[r][8 * read_column +: 8];
      read_pixels[2 * r + 1] = window[r][8 * right_column +: 8];
    end
  end

  always_comb begin
    read_filled[0] = filled[{read_row, read_column[3]}];
    read_filled[1] = filled[{read_row, !read_column[3]}] | !read_straddle;
    read_filled[2] = filled[{read_row_below, read_column[3]}];
    read_filled[3] = filled[{read_row_below, !read_column[3]}] | !read_straddle;
  end

  assign read_ready = read_valid & (!read_in_tile | (&read_filled));

endmodule
