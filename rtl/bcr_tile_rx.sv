// Tile link receiver. Beats are registered at the north edge and written into the tile banks one
// cycle later, through a two-entry skid buffer that lets tile_ready come straight from a flip-flop.
// At a tile boundary the link takes beats only while the sequencer frees the store (accept_enable)
// and the configuration enables the engine (link_enable), and beat 0 is written only once no newer
// configuration waits (start_enable). A RESTART under a waiting configuration closes the partial tile
// and its beat 0 waits as at a boundary. The link's own beat count drops tile_ready right after a tile's
// last beat. Protocol errors are counted here: RESTART (tile_first inside a tile) and NOFIRST (a beat
// where beat 0 is expected).
module bcr_tile_rx
  import bcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // tile link
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic        tile_first,
  input  logic [63:0] tile_data,
  input  logic [9:0]  tile_angle,
  input  logic [7:0]  tile_pitch,

  // tile start control
  input  logic        accept_enable,
  input  logic        link_enable,
  input  logic        start_enable,
  output logic        tile_open,

  // tile store write port
  output logic        store_write,
  output logic [2:0]  store_bank,
  output logic [7:0]  store_address,
  output logic [63:0] store_data,
  output logic [9:0]  tile_angle_q,
  output logic [7:0]  tile_pitch_q,
  output logic        tile_loaded,

  // counters and events
  output logic [15:0] tile_count,
  output logic [15:0] error_count,
  output logic        error_event
);

  localparam int BEAT_W = 11;
  localparam int ENTRY_W = 64 + 1 + 10 + 8;

  // input registers
  logic               input_valid;
  logic [ENTRY_W-1:0] input_entry;

  // link-side tile tracking
  logic                handshake;
  logic [BEAT_W-1:0]   link_beat;
  logic                link_open;
  logic [BEAT_W-1:0]   link_beat_next;
  logic                link_open_next;

  // skid buffer
  logic [ENTRY_W-1:0] skid_entry [2];
  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic               push;
  logic               pop;

  // consumer
  logic               head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_first;
  logic [BEAT_W-1:0]  beat;
  logic               open;
  logic               take_first;
  logic               write_beat;
  logic               drop_beat;
  logic               restart;
  logic               last_write;
  logic               ready_next;

  assign handshake = tile_valid & tile_ready;

  // north-edge registers
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    input_entry <= {tile_pitch, tile_angle, tile_first, tile_data};
  end

  // Track the link's tile from the port itself, so that tile_ready is already low in the cycle after
  // a tile's last beat.
  logic link_last;
  logic link_closing;

  assign link_last = link_open & (link_beat == {BEAT_W{1'b1}});

  always_comb begin
    link_beat_next = link_beat;
    link_open_next = link_open;
    if (handshake) begin
      if (tile_first) begin
        link_beat_next = BEAT_W'(1);
        link_open_next = 1'b1;
      end else if (link_open) begin
        link_beat_next = link_beat + BEAT_W'(1);
        link_open_next = !link_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_beat <= '0;
      link_open <= 1'b0;
    end else begin
      link_beat <= link_beat_next;
      link_open <= link_open_next;
    end
  end

  // From a tile's last beat on the link until tile_loaded, after which the sequencer holds the banks
  // (accept_enable low), the next tile may not start.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_closing <= 1'b0;
    end else if (handshake & !tile_first & link_last) begin
      link_closing <= 1'b1;
    end else if (tile_loaded) begin
      link_closing <= 1'b0;
    end
  end

  // During a configuration change the link may still take a beat 0, which then waits in the skid
  // buffer until the new configuration applies, so NOFIRST beats keep flowing at full rate.
  logic start_allowed;
  logic link_allowed;

  assign start_allowed = accept_enable & start_enable & !link_closing;
  assign link_allowed = accept_enable & link_enable & !link_closing;

  // head of the beat stream
  assign head_valid = (skid_count != 2'd0) | input_valid;
  assign head_entry = (skid_count != 2'd0) ? skid_entry[0] : input_entry;
  assign head_first = head_entry[64];

  // consumer decisions
  assign take_first = head_valid & head_first & start_allowed;
  assign restart = head_valid & head_first & open;
  assign write_beat = take_first | (head_valid & !head_first & open);
  assign drop_beat = head_valid & !head_first & !open;
  assign pop = write_beat | drop_beat;
  assign last_write = write_beat & !take_first & (beat == {BEAT_W{1'b1}});

  // skid buffer: an arriving beat is stored unless it goes straight through
  assign push = input_valid & ((skid_count != 2'd0) | !pop);

  always_comb begin
    skid_count_next = skid_count;
    if (push & !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop & !push & (skid_count != 2'd0)) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (skid_count != 2'd0)) begin
      skid_entry[0] <= (skid_count == 2'd2) ? skid_entry[1] : input_entry;
    end else if (push & (skid_count == 2'd0)) begin
      skid_entry[0] <= input_entry;
    end
    if (push & ((skid_count == 2'd2) | ((skid_count == 2'd1) & !pop))) begin
      skid_entry[1] <= input_entry;
    end
  end

  // beat counter of the tile being written
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      open <= 1'b0;
    end else if (take_first) begin
      beat <= BEAT_W'(1);
      open <= 1'b1;
    end else if (restart) begin
      open <= 1'b0;
    end else if (write_beat) begin
      beat <= beat + BEAT_W'(1);
      open <= !last_write;
    end
  end


  // store write port
  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= 1'b0;
    end else begin
      store_write <= write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      store_bank <= bank_of(take_first ? 7'd0 : beat[10:4], take_first ? 4'd0 : beat[3:0]);
      store_address <= bank_address_of(take_first ? 7'd0 : beat[10:4], take_first ? 4'd0 : beat[3:0]);
      store_data <= head_entry[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      tile_angle_q <= head_entry[74:65];
      tile_pitch_q <= head_entry[82:75];
    end
  end

  // The last store write leaves the receiver one cycle before tile_loaded, so the banks hold the
  // whole tile before any lane is started.
  logic last_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_written <= 1'b0;
      tile_loaded <= 1'b0;
    end else begin
      last_written <= last_write;
      tile_loaded <= last_written;
    end
  end

  // a tile counts as open until tile_loaded has passed, so no configuration is applied under it
  assign tile_open = open | last_written | tile_loaded;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= '0;
      error_count <= '0;
      error_event <= 1'b0;
    end else begin
      if (last_written & (tile_count != 16'hFFFF)) begin
        tile_count <= tile_count + 16'd1;
      end
      if ((restart | drop_beat) & (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
      error_event <= restart | drop_beat;
    end
  end

  // Ready: room for the beat in the input register and one more, and at a tile boundary also the start
  // conditions. Both cases are formed from flip-flops, and the port's handshake and tile_first only
  // select between them at the end, to keep the input-to-tile_ready path short.
  logic room_after_beat;
  logic room_without_beat;
  logic ready_after_beat;
  logic ready_without_beat;

  assign room_after_beat = skid_count_next == 2'd0;
  assign room_without_beat = skid_count_next != 2'd2;
  assign ready_without_beat = room_without_beat & (link_open | link_allowed);
  assign ready_after_beat = room_after_beat & (tile_first | (link_open ? !link_last : link_allowed));
  assign ready_next = handshake ? ready_after_beat : ready_without_beat;

  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= ready_next;
    end
  end

endmodule
