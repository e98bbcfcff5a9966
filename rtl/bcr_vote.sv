// Vote unit: keeps the candidates of one tile in a 64-entry table and sends a string once three distinct
// lines agree. Each entry has a valid bit and an 8-bit hash tag in flip-flops, so a candidate is compared
// with every tag at once and only tag hits are read from the SRAM and confirmed on the full string.
// Beats are taken in a fixed turn over the eight decoders. Every decoder gives one beat per line in line
// order, so the table sees the tile line by line, which makes the result's line mask independent of how
// the two streams drift apart. The table is cleared after the last decoder's beat of the tile's last
// line has been voted on and any result handed on.
module bcr_vote
  import bcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [7:0]    line_end,
  input  logic [7:0]    cand_valid,
  input  logic [7:0]    line_end_tile_end,
  output logic [7:0]    cand_ready,
  input  logic [23:0]   cand_symbology,
  input  logic [39:0]   cand_length,
  input  logic [1919:0] cand_chars,
  input  logic [7:0]    cand_gs1,
  input  logic [31:0]   cand_line,
  input  logic [127:0]  cand_tile,
  output logic          result_valid,
  input  logic          result_ready,
  output logic [15:0]   result_tile,
  output logic [2:0]    result_symbology,
  output logic [4:0]    result_length,
  output logic [14:0]   result_line_mask,
  output logic [239:0]  result_chars,
  output logic          result_gs1,
  output logic [15:0]   result_count,
  output logic [15:0]   dropped_count,
  output logic          result_event,
  output logic          drop_event,
  output logic          vote_active
);

  typedef enum logic [2:0] {
    IDLE,
    HASH,
    MATCH,
    PICK,
    CHECK,
    DECIDE,
    SEND
  } state_t;

  state_t state;

  // Entry layout: characters 7 bits each, symbology, length, the line mask, then the GS1-128 mark,
  // which is part of the key
  localparam int KEY_W = 30 * 7 + 3 + 5;
  localparam int MASK_LSB = KEY_W;
  localparam int GS1_BIT = MASK_LSB + 15;

  // Turn over the decoders: decoder i of line k, then decoder i + 1
  logic [2:0] turn;
  logic       tile_finished;
  logic       granting;
  logic [2:0] grant_index;
  logic       last_line;

  assign grant_index = turn;
  assign granting = (state == IDLE) & ~tile_finished & line_end[turn];

  always_comb begin
    cand_ready = 8'd0;
    cand_ready[turn] = (state == IDLE) & ~tile_finished;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 3'd0;
    end else if (granting) begin
      turn <= turn + 3'd1;
    end
  end

  // Candidate register
  logic [KEY_W-1:0] key;
  logic             gs1;
  logic [3:0]       line;
  logic [15:0]      tile;
  logic [7:0]       hash;
  logic [63:0]      valid;
  logic [63:0][7:0] tag;
  logic [63:0]      hits;
  logic [5:0]       index;
  logic             equal;
  logic             line_known;
  logic             third_line;
  logic [14:0]      stored_mask;
  logic [14:0]      new_mask;

  // the last decoder's beat of the tile's last line ends the tile
  assign last_line = (turn == 3'd7) & line_end_tile_end[7] & (cand_line[31:28] == 4'(LINES - 1));

  always_ff @(posedge clk) begin
    if (granting) begin
      for (int i = 0; i < 30; i++) begin
        key[7*i +: 7] <= cand_chars[240*grant_index + 8*i +: 7];
      end
      key[210 +: 3] <= cand_symbology[3*grant_index +: 3];
      key[213 +: 5] <= cand_length[5*grant_index +: 5];
      gs1 <= cand_gs1[grant_index];
      line <= cand_line[4*grant_index +: 4];
      tile <= cand_tile[16*grant_index +: 16];
    end
  end

  // Tag: the key folded onto 8 bits, the mark by its entry bit
  always_ff @(posedge clk) begin
    if (state == HASH) begin
      for (int b = 0; b < 8; b++) begin
        hash[b] <= ^(key & KEY_W'({((KEY_W + 7) / 8){8'(1 << b)}})) ^ (gs1 & (b == GS1_BIT % 8));
      end
    end
  end

  // Table search
  function automatic logic [5:0] first_of(input logic [63:0] vector);
    logic [5:0] position;
    position = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (vector[i]) begin
        position = 6'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [3:0] lines_of(input logic [14:0] mask);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 15; i++) begin
      total = total + 4'(mask[i]);
    end
    return total;
  endfunction

  logic       table_enable;
  logic       table_write;
  logic [5:0] table_address;
  logic [255:0] table_write_data;
  logic [255:0] table_read_data;
  logic       insert;
  logic       drop;
  logic       update;
  logic [5:0] free_index;
  logic       full;

  // The valid bits change only in PICK and at a clear, so the first free entry is taken in MATCH and
  // holds through every PICK of the candidate.
  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      free_index <= first_of(~valid);
      full <= &valid;
    end
  end

  assign insert = (state == PICK) & ~(|hits) & ~full;
  assign drop = (state == PICK) & ~(|hits) & full;
  assign update = (state == DECIDE) & equal & ~line_known;
  assign new_mask = stored_mask | (15'd1 << line);

  always_comb begin
    table_enable = 1'b0;
    table_write = 1'b0;
    table_address = index;
    table_write_data = {(255 - GS1_BIT)'(0), gs1, new_mask, key};
    if (state == PICK) begin
      table_enable = 1'b1;
      table_write = insert;
      table_address = (|hits) ? first_of(hits) : free_index;
      table_write_data = {(255 - GS1_BIT)'(0), gs1, 15'd1 << line, key};
    end else if (update) begin
      table_enable = 1'b1;
      table_write = 1'b1;
    end
  end

  bcr_sram_64x256 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  always_ff @(posedge clk) begin
    case (state)
      MATCH: begin
        for (int i = 0; i < 64; i++) begin
          hits[i] <= valid[i] & (tag[i] == hash);
        end
      end
      PICK: begin
        index <= table_address;
      end
      CHECK: begin
        equal <= (table_read_data[KEY_W-1:0] == key) & (table_read_data[GS1_BIT] == gs1);
        stored_mask <= table_read_data[MASK_LSB +: 15];
        line_known <= table_read_data[MASK_LSB + 32'(line)];
        third_line <= lines_of(table_read_data[MASK_LSB +: 15]) == 4'd2;
      end
      DECIDE: begin
        if (~equal) begin
          hits[index] <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // Valid bits and tags in flip-flops; the whole table clears in one cycle
  logic clear;

  assign clear = (state == IDLE) & tile_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 64'd0;
    end else if (clear) begin
      valid <= 64'd0;
    end else if (insert) begin
      valid[table_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      tag[table_address] <= hash;
    end
  end

  // The next tile's beats wait from the tile's last beat until the table is clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_finished <= 1'b0;
    end else if (clear) begin
      tile_finished <= 1'b0;
    end else if (granting & last_line) begin
      tile_finished <= 1'b1;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (granting & cand_valid[grant_index]) begin
            state <= HASH;
          end
        end
        HASH: begin
          state <= MATCH;
        end
        MATCH: begin
          state <= PICK;
        end
        PICK: begin
          state <= (|hits) ? CHECK : IDLE;
        end
        CHECK: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (~equal) begin
            state <= PICK;
          end else if (~line_known & third_line) begin
            state <= SEND;
          end else begin
            state <= IDLE;
          end
        end
        SEND: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Result, held in the candidate register until the transmitter takes it
  logic [14:0] sent_mask;

  always_ff @(posedge clk) begin
    if (update) begin
      sent_mask <= new_mask;
    end
  end

  assign result_valid = state == SEND;
  assign result_tile = tile;
  assign result_symbology = key[210 +: 3];
  assign result_length = key[213 +: 5];
  assign result_line_mask = sent_mask;
  assign result_gs1 = gs1;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      result_chars[8*i +: 8] = {1'b0, key[7*i +: 7]};
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      result_count <= 16'd0;
      dropped_count <= 16'd0;
      result_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      result_event <= result_valid & result_ready;
      drop_event <= drop;
      if (result_valid & result_ready & (result_count != 16'hFFFF)) begin
        result_count <= result_count + 16'd1;
      end
      if (drop & (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // the event pulses must see one more clock to fall
  assign vote_active = rst | line_end[turn] | tile_finished | (state != IDLE) | result_event | drop_event;

endmodule
