// Edge store: the two edge-list SRAMs, the lanes' write merge and the two element streams.
// Each lane's words wait in a four-entry queue and a rotating grant writes one word a cycle into the
// list that the lanes fill. The list of a finished batch is read by the forward and the reverse stream,
// which take alternate read cycles of its SRAM, so each stream can give one record a cycle. The list is
// released once both streams have handed over the batch's last beat.
module bcr_edge_store
  import bcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst,
  input  logic [LANES-1:0]       edge_write_valid,
  input  logic [LANES-1:0][7:0]  edge_write_address,
  input  logic [LANES-1:0][31:0] edge_write_data,
  input  logic [LANES-1:0]       edge_write_list,
  input  logic                   batch_ready,
  input  logic                   batch_list,
  input  logic [LANES-1:0]       batch_lines,
  input  logic [LANES-1:0][7:0]  batch_records,
  input  logic [LANES-1:0][3:0]  batch_line,
  input  logic [15:0]            batch_tile,
  input  logic                   batch_tile_end,
  output logic                   list_released,
  output logic                   list_released_index,
  output logic [1:0]             elem_valid,
  input  logic [1:0]             elem_ready,
  output logic [1:0]             elem_colour,
  output logic [1:0][14:0]       elem_width,
  output logic [1:0]             elem_first,
  output logic [1:0]             elem_last,
  output logic [1:0]             elem_empty,
  output logic [1:0][3:0]        elem_line,
  output logic [1:0][15:0]       elem_tile,
  output logic [1:0]             elem_tile_end
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_WORDS = 3;
  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);
  localparam int COUNT_BITS = $clog2(BUFFER_WORDS + 1);

  typedef struct packed {
    logic                  list;
    logic [LANES-1:0]      lines;
    logic [LANES-1:0][7:0] records;
    logic [LANES-1:0][3:0] line;
    logic [15:0]           tile;
    logic                  tile_end;
  } batch_t;

  // Widths never exceed 2880, so bits [14:12] of every record are 0 and are not stored
  typedef struct packed {
    logic        list;
    logic [7:0]  address;
    logic [25:0] data;
  } write_t;

  typedef struct packed {
    logic       empty;
    logic       pair;
    logic       first;
    logic       last;
    logic [3:0] line;
  } token_t;

  typedef enum logic [1:0] {IDLE, SETUP, ISSUE, DONE} stream_state_t;

  // Lane write queues
  logic [LANES-1:0] queue_request;
  logic [LANES-1:0] queue_grant;
  write_t           queue_head [LANES];
  logic [LANES-1:0][1:0] queue_waiting;
  logic [1:0]       write_pending;

  for (genvar j = 0; j < LANES; j++) begin : g_queue
    logic [2:0] count;
    logic [1:0] write_slot;
    logic [1:0] read_slot;
    write_t     entry [QUEUE_DEPTH];
    logic       push;
    logic       pop;
    logic [1:0] waiting;

    assign push = edge_write_valid[j];
    assign pop = queue_grant[j];
    assign queue_request[j] = count != 3'd0;
    assign queue_head[j] = entry[read_slot];

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
        write_slot <= 2'd0;
        read_slot <= 2'd0;
      end else begin
        count <= count + 3'(push) - 3'(pop);
        write_slot <= write_slot + 2'(push);
        read_slot <= read_slot + 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_slot] <= '{list: edge_write_list[j], address: edge_write_address[j],
                               data: {edge_write_data[j][31], edge_write_data[j][27:15], edge_write_data[j][11:0]}};
      end
    end

    // Lists with a word waiting: entry k is held when it lies within count of the read slot
    always_comb begin
      waiting = 2'b00;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (3'(2'(k - int'(read_slot))) < count) begin
          waiting[1] = waiting[1] | entry[k].list;
          waiting[0] = waiting[0] | ~entry[k].list;
        end
      end
    end

    assign queue_waiting[j] = waiting;

    // The lane's record budget and the rotating grant keep at most four words here
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push && count == 3'(QUEUE_DEPTH) && !pop))
          else $error("edge store: write queue of lane %0d overflows", j);
      end
    end
  end

  always_comb begin
    write_pending = 2'b00;
    for (int j = 0; j < LANES; j++) begin
      write_pending = write_pending | queue_waiting[j];
    end
  end

  // Rotating grant, one word a cycle
  logic [LANE_BITS-1:0] grant_pointer;
  logic [LANE_BITS-1:0] granted_lane;
  logic                 write_any;
  write_t               write_word;

  always_comb begin
    queue_grant = '0;
    granted_lane = grant_pointer;
    write_any = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      int lane;
      lane = int'(grant_pointer) + k;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (!write_any && queue_request[lane]) begin
        queue_grant[lane] = 1'b1;
        granted_lane = LANE_BITS'(lane);
        write_any = 1'b1;
      end
    end
  end

  assign write_word = queue_head[granted_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pointer <= '0;
    end else if (write_any) begin
      grant_pointer <= (int'(granted_lane) == LANES - 1) ? '0 : granted_lane + 1'b1;
    end
  end

  // Batch descriptors: one streaming, one waiting
  batch_t active;
  batch_t waiting;
  logic   active_valid;
  logic   waiting_valid;
  logic   streaming;
  logic   release_now;
  logic   stream_start;
  batch_t incoming_batch;

  assign incoming_batch = '{list: batch_list, lines: batch_lines, records: batch_records, line: batch_line,
                            tile: batch_tile, tile_end: batch_tile_end};
  assign stream_start = active_valid & ~streaming & ~write_pending[active.list];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      waiting_valid <= 1'b0;
      streaming <= 1'b0;
    end else begin
      if (release_now) begin
        active_valid <= waiting_valid | batch_ready;
        waiting_valid <= waiting_valid & batch_ready;
      end else if (batch_ready) begin
        active_valid <= 1'b1;
        waiting_valid <= active_valid;
      end
      if (stream_start) begin
        streaming <= 1'b1;
      end else if (release_now) begin
        streaming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      active <= waiting_valid ? waiting : incoming_batch;
      if (waiting_valid && batch_ready) begin
        waiting <= incoming_batch;
      end
    end else if (batch_ready) begin
      if (active_valid) begin
        waiting <= incoming_batch;
      end else begin
        active <= incoming_batch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && batch_ready) begin
      assert (!waiting_valid || release_now)
        else $error("edge store: a third batch arrived");
    end
  end

  // Streams: direction 0 reads each line forward, direction 1 backward
  logic [1:0]        read_request;
  logic [1:0]        read_grant;
  logic [1:0][7:0]   read_address;
  logic [1:0]        stream_finished;
  logic              read_turn;
  logic [31:0]       list_read_data [2];

  assign read_grant[0] = read_request[0] & (~read_request[1] | ~read_turn);
  assign read_grant[1] = read_request[1] & (~read_request[0] | read_turn);
  assign release_now = streaming & stream_finished[0] & stream_finished[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= 1'b0;
    end else if (read_request[0] && read_request[1]) begin
      read_turn <= ~read_turn;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_stream
    stream_state_t        state;
    logic [LANE_BITS-1:0] cursor;
    logic [7:0]           word_address;
    logic [7:0]           words_left;
    logic                 odd;
    logic                 first_word;
    logic [COUNT_BITS-1:0] outstanding;
    logic                 credit;
    logic                 last_lane;
    logic [7:0]           records;
    logic [7:0]           line_base;
    logic                 issue_empty;
    logic                 issue;
    token_t               token;

    assign credit = outstanding < COUNT_BITS'(BUFFER_WORDS);
    assign last_lane = int'(cursor) == LANES - 1;
    assign records = active.records[cursor];
    assign line_base = 8'(int'(cursor) * REGION_WORDS);
    assign read_request[d] = (state == ISSUE) & credit;
    assign read_address[d] = word_address;
    assign issue_empty = (state == SETUP) & active.lines[cursor] & (records == 8'd0) & credit;
    assign issue = read_grant[d] | issue_empty;

    always_comb begin
      token.empty = issue_empty;
      if (d == 0) begin
        token.pair = ~issue_empty & ~(odd & (words_left == 8'd1));
      end else begin
        token.pair = ~issue_empty & ~(odd & first_word);
      end
      token.first = issue_empty | first_word;
      token.last = issue_empty | (words_left == 8'd1);
      token.line = active.line[cursor];
    end

    // Cursor over the lanes and the words of each line
    always_ff @(posedge clk) begin
      if (rst) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (stream_start) begin
              state <= SETUP;
            end
          end
          SETUP: begin
            if (!active.lines[cursor] || issue_empty) begin
              if (last_lane) begin
                state <= DONE;
              end
            end else if (records != 8'd0) begin
              state <= ISSUE;
            end
          end
          ISSUE: begin
            if (read_grant[d] && words_left == 8'd1) begin
              state <= last_lane ? DONE : SETUP;
            end
          end
          DONE: begin
            if (release_now) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (stream_start) begin
        cursor <= '0;
      end else if (state == SETUP && (!active.lines[cursor] || issue_empty) && !last_lane) begin
        cursor <= cursor + 1'b1;
      end else if (state == ISSUE && read_grant[d] && words_left == 8'd1 && !last_lane) begin
        cursor <= cursor + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (state == SETUP) begin
        words_left <= {1'b0, records[7:1]} + 8'(records[0]);
        odd <= records[0];
        first_word <= 1'b1;
        if (d == 0) begin
          word_address <= line_base;
        end else begin
          word_address <= line_base + {1'b0, records[7:1]} - {7'd0, ~records[0]};
        end
      end else if (read_grant[d]) begin
        words_left <= words_left - 8'd1;
        first_word <= 1'b0;
        if (d == 0) begin
          word_address <= word_address + 8'd1;
        end else begin
          word_address <= word_address - 8'd1;
        end
      end
    end

    // Tokens follow their read through the SRAM and meet the data in the buffer. The active batch and
    // its list stay fixed until every token has left, so the list needs no token field.
    logic   token_valid_1;
    logic   token_valid_2;
    token_t token_1;
    token_t token_2;

    always_ff @(posedge clk) begin
      if (rst) begin
        token_valid_1 <= 1'b0;
        token_valid_2 <= 1'b0;
      end else begin
        token_valid_1 <= issue;
        token_valid_2 <= token_valid_1;
      end
    end

    always_ff @(posedge clk) begin
      token_1 <= token;
      token_2 <= token_1;
    end

    // Buffer
    token_t      buffer_token [BUFFER_WORDS];
    logic [25:0] buffer_data [BUFFER_WORDS];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   buffer_count;
    logic        second;
    logic        advance;
    logic        pop;
    token_t      head_token;
    logic [25:0] head_data;
    logic [12:0] head_record;

    logic        beat_valid;
    logic        beat_colour;
    logic [11:0] beat_width;
    logic        beat_first;
    logic        beat_last;
    logic        beat_empty;
    logic [3:0]  beat_line;

    assign head_token = buffer_token[read_pointer];
    assign head_data = buffer_data[read_pointer];
    assign advance = ~beat_valid | elem_ready[d];
    assign pop = advance & (buffer_count != '0) & (second | ~head_token.pair);
    // The reverse stream gives the high record of a pair first
    assign head_record = (second ^ (head_token.pair & (d == 1))) ? head_data[25:13] : head_data[12:0];

    always_ff @(posedge clk) begin
      if (token_valid_2) begin
        buffer_token[write_pointer] <= token_2;
        buffer_data[write_pointer] <= {list_read_data[active.list][31], list_read_data[active.list][27:15],
                                       list_read_data[active.list][11:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        buffer_count <= '0;
        outstanding <= '0;
        second <= 1'b0;
      end else begin
        if (token_valid_2) begin
          write_pointer <= (int'(write_pointer) == BUFFER_WORDS - 1) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (int'(read_pointer) == BUFFER_WORDS - 1) ? '0 : read_pointer + 1'b1;
        end
        buffer_count <= buffer_count + COUNT_BITS'(token_valid_2) - COUNT_BITS'(pop);
        outstanding <= outstanding + COUNT_BITS'(issue) - COUNT_BITS'(pop);
        if (advance && buffer_count != '0) begin
          second <= ~second & head_token.pair;
        end
      end
    end

    // Output beat
    always_ff @(posedge clk) begin
      if (rst) begin
        beat_valid <= 1'b0;
      end else if (advance) begin
        beat_valid <= buffer_count != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && buffer_count != '0) begin
        beat_colour <= ~head_token.empty & head_record[12];
        beat_width <= head_token.empty ? 12'd0 : head_record[11:0];
        beat_first <= head_token.first & ~second;
        beat_last <= head_token.last & (second | ~head_token.pair);
        beat_empty <= head_token.empty;
        beat_line <= head_token.line;
      end
    end

    assign elem_valid[d] = beat_valid;
    assign elem_colour[d] = beat_colour;
    assign elem_width[d] = {3'd0, beat_width};
    assign elem_first[d] = beat_first;
    assign elem_last[d] = beat_last;
    assign elem_empty[d] = beat_empty;
    assign elem_line[d] = beat_line;
    assign elem_tile[d] = active.tile;
    assign elem_tile_end[d] = active.tile_end;
    assign stream_finished[d] = (state == DONE) & (outstanding == '0) & ~beat_valid;
  end

  // SRAM ports: a list is written by the merge or read by the streams, never both in one cycle
  logic       read_any;
  logic [7:0] read_word;
  logic [1:0] list_enable;
  logic [1:0] list_write;
  logic [7:0] list_address [2];
  logic [25:0] list_write_data;

  assign read_any = read_grant[0] | read_grant[1];
  assign read_word = read_grant[1] ? read_address[1] : read_address[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      list_enable <= 2'b00;
      list_write <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        list_enable[k] <= (write_any & (write_word.list == k[0])) | (read_any & (active.list == k[0]));
        list_write[k] <= write_any & (write_word.list == k[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (write_any && write_word.list == k[0]) begin
        list_address[k] <= write_word.address;
      end else if (read_any && active.list == k[0]) begin
        list_address[k] <= read_word;
      end
    end
    if (write_any) begin
      list_write_data <= write_word.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && write_any && read_any) begin
      assert (write_word.list != active.list)
        else $error("edge store: list %0d written and read in one cycle", active.list);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_list
    bcr_sram_256x32 u_list (
      .clk        (clk),
      .test_enable(scan_en),
      .enable     (list_enable[k]),
      .write      (list_write[k]),
      .address    (list_address[k]),
      .write_data ({list_write_data[25], 3'd0, list_write_data[24:12], 3'd0, list_write_data[11:0]}),
      .read_data  (list_read_data[k])
    );
  end

  // Release
  always_ff @(posedge clk) begin
    if (rst) begin
      list_released <= 1'b0;
      list_released_index <= 1'b0;
    end else begin
      list_released <= release_now;
      if (release_now) begin
        list_released_index <= active.list;
      end
    end
  end

endmodule
