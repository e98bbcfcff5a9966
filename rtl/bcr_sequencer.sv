// Tile and batch control. A loaded tile is scanned in BATCHES batches, batch b carrying lines
// b*LANES.. on lanes 0.. and writing one of the two edge lists, which alternate. A batch starts only
// once its list has been released by the edge store, each lane gets its line parameters from the
// line setup in turn, and when every lane of the batch has reported line_done the store gets the
// batch's descriptor, with 0 records for an idle lane. The tile store is handed back to the
// receiver as soon as the lanes of the last batch stop reading it.
module bcr_sequencer
  import bcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // tile receiver
  input  logic                        tile_loaded,
  input  logic [9:0]                  tile_angle,
  input  logic [7:0]                  tile_pitch,
  output logic                        accept_enable,

  // lanes
  output logic [LANES-1:0]            line_start,
  output logic signed [19:0]          line_start_x,
  output logic signed [19:0]          line_start_y,
  output logic signed [11:0]          line_step_x,
  output logic signed [11:0]          line_step_y,
  output logic                        line_list,
  input  logic [LANES-1:0]            line_done,
  input  logic [LANES-1:0][7:0]       line_records,
  input  logic [LANES-1:0]            line_overflow,
  input  logic [LANES-1:0]            lane_reading,

  // edge store
  output logic                        batch_ready,
  output logic                        batch_list,
  output logic [LANES-1:0]            batch_lines,
  output logic [LANES-1:0][7:0]       batch_records,
  output logic [LANES-1:0][3:0]       batch_line,
  output logic [TILE_TAG_W-1:0]       batch_tile,
  output logic                        batch_tile_end,
  input  logic                        list_released,
  input  logic                        list_released_index,

  // decoders' last beat of each line, to see when a tile has left them
  input  logic [7:0]                  decoder_line_end,
  input  logic [7:0]                  decoder_line_taken,
  input  logic [7:0]                  decoder_tile_end,
  input  logic [7:0][3:0]             decoder_line,

  // status
  output logic                        tile_busy,
  output logic [15:0]                 overflow_count,
  output logic                        overflow_event
);

  localparam int BATCH_W = $clog2(BATCHES);
  localparam int LANE_W = $clog2(LANES + 1);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WAIT_LIST,
    SEQ_SETUP,
    SEQ_SETUP_WAIT,
    SEQ_RUN
  } state_t;

  state_t                   state;
  logic [BATCH_W-1:0]       batch;
  logic [LANE_W-1:0]        lane;
  logic [3:0]               lane_line;
  logic                     lane_has_line;
  logic                     next_list;
  logic [1:0]               list_free;
  logic [LANES-1:0]         pending;
  logic [LANES-1:0][7:0]    records;
  logic [TILE_TAG_W-1:0]    tile_tag;
  logic                     tile_waiting;
  logic                     last_batch;
  logic                     batch_start;
  logic                     batch_end;

  // line setup
  logic                     setup_request;
  logic                     setup_valid;
  logic signed [19:0]       setup_start_x;
  logic signed [19:0]       setup_start_y;
  logic signed [11:0]       setup_step_x;
  logic signed [11:0]       setup_step_y;

  assign lane_line = 4'(batch * LANES) + 4'(lane);
  assign lane_has_line = (lane < LANE_W'(LANES)) & (lane_line < 4'(LINES));
  assign last_batch = batch == BATCH_W'(BATCHES - 1);
  assign batch_start = (state == SEQ_WAIT_LIST) & list_free[next_list];
  assign batch_end = (state == SEQ_RUN) & (pending == '0);
  assign setup_request = (state == SEQ_SETUP) & lane_has_line;

  bcr_line_setup u_line_setup (
    .clk         (clk),
    .rst         (rst),
    .setup_valid (setup_request),
    .setup_angle (tile_angle),
    .setup_pitch (tile_pitch),
    .setup_line  (lane_line),
    .result_valid(setup_valid),
    .start_x     (setup_start_x),
    .start_y     (setup_start_y),
    .step_x      (setup_step_x),
    .step_y      (setup_step_y)
  );

  // batch state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      batch <= '0;
      lane <= '0;
      next_list <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (tile_waiting) begin
            batch <= '0;
            state <= SEQ_WAIT_LIST;
          end
        end
        SEQ_WAIT_LIST: begin
          if (batch_start) begin
            lane <= '0;
            state <= SEQ_SETUP;
          end
        end
        SEQ_SETUP: begin
          if (lane == LANE_W'(LANES)) begin
            state <= SEQ_RUN;
          end else if (lane_has_line) begin
            state <= SEQ_SETUP_WAIT;
          end else begin
            lane <= lane + LANE_W'(1);
          end
        end
        SEQ_SETUP_WAIT: begin
          if (setup_valid) begin
            lane <= lane + LANE_W'(1);
            state <= SEQ_SETUP;
          end
        end
        SEQ_RUN: begin
          if (batch_end) begin
            next_list <= !next_list;
            if (last_batch) begin
              state <= SEQ_IDLE;
            end else begin
              batch <= batch + BATCH_W'(1);
              state <= SEQ_WAIT_LIST;
            end
          end
        end
        default: state <= SEQ_IDLE;
      endcase
    end
  end

  // tile waiting for its first batch
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_waiting <= 1'b0;
    end else if (tile_loaded) begin
      tile_waiting <= 1'b1;
    end else if ((state == SEQ_IDLE) & tile_waiting) begin
      tile_waiting <= 1'b0;
    end
  end

  // list ownership: a list is free from its release until a batch starts on it
  always_ff @(posedge clk) begin
    if (rst) begin
      list_free <= 2'b11;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (batch_start & (next_list == 1'(l))) begin
          list_free[l] <= 1'b0;
        end else if (list_released & (list_released_index == 1'(l))) begin
          list_free[l] <= 1'b1;
        end
      end
    end
  end

  // line starts, one lane at a time as its parameters arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      line_start <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        line_start[j] <= (state == SEQ_SETUP_WAIT) & setup_valid & (lane == LANE_W'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SEQ_SETUP_WAIT) & setup_valid) begin
      line_start_x <= setup_start_x;
      line_start_y <= setup_start_y;
      line_step_x <= setup_step_x;
      line_step_y <= setup_step_y;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      line_list <= next_list;
    end
  end

  // line_done of each lane; an idle lane counts 0 records
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      records <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (batch_start) begin
          records[j] <= '0;
        end else if (line_done[j]) begin
          records[j] <= line_records[j];
        end
        if ((state == SEQ_SETUP_WAIT) & setup_valid & (lane == LANE_W'(j))) begin
          pending[j] <= 1'b1;
        end else if (line_done[j]) begin
          pending[j] <= 1'b0;
        end
      end
    end
  end

  // batch descriptor to the edge store
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_ready <= 1'b0;
      tile_tag <= '0;
    end else begin
      batch_ready <= batch_end;
      if (batch_end & last_batch) begin
        tile_tag <= tile_tag + TILE_TAG_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_end) begin
      batch_list <= line_list;
      batch_records <= records;
      batch_tile <= tile_tag;
      batch_tile_end <= last_batch;
      for (int j = 0; j < LANES; j++) begin
        batch_lines[j] <= (4'(batch * LANES) + 4'(j)) < 4'(LINES);
        batch_line[j] <= 4'(batch * LANES) + 4'(j);
      end
    end
  end

  // The tile store goes back to the receiver once every lane of the last batch has stopped
  // reading. lane_reading may rise a cycle after line_start, so it is looked at only after a
  // short delay.
  logic       tile_held;
  logic       reading_watch;
  logic [1:0] reading_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_held <= 1'b0;
      reading_watch <= 1'b0;
      reading_delay <= '0;
    end else begin
      if (tile_loaded) begin
        tile_held <= 1'b1;
      end else if (reading_watch & (reading_delay == '0) & (lane_reading == '0)) begin
        tile_held <= 1'b0;
      end
      if ((state == SEQ_SETUP) & (lane == LANE_W'(LANES)) & last_batch) begin
        reading_watch <= 1'b1;
        reading_delay <= 2'd3;
      end else if (reading_watch & (reading_delay == '0) & (lane_reading == '0)) begin
        reading_watch <= 1'b0;
      end else if (reading_delay != '0) begin
        reading_delay <= reading_delay - 2'd1;
      end
    end
  end

  assign accept_enable = !tile_held;

  // a tile is in the engine from tile_loaded until every decoder has passed its last line
  logic [7:0] decoder_tile_done;
  logic       tile_decoded;
  logic [1:0] tiles_in_flight;

  assign tile_decoded = (decoder_tile_done == 8'hFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_tile_done <= '0;
    end else if (tile_decoded) begin
      decoder_tile_done <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (decoder_line_end[i] & decoder_line_taken[i] & decoder_tile_end[i] & (decoder_line[i] == 4'(LINES - 1))) begin
          decoder_tile_done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_in_flight <= '0;
    end else if (tile_loaded & !tile_decoded) begin
      tiles_in_flight <= tiles_in_flight + 2'd1;
    end else if (tile_decoded & !tile_loaded) begin
      tiles_in_flight <= tiles_in_flight - 2'd1;
    end
  end

  assign tile_busy = tiles_in_flight != '0;

  // lines that overflowed their region, saturating
  logic [LANE_W-1:0] overflow_lines;
  logic [16:0]       overflow_sum;

  always_comb begin
    overflow_lines = '0;
    for (int j = 0; j < LANES; j++) begin
      overflow_lines = overflow_lines + LANE_W'(line_done[j] & line_overflow[j]);
    end
  end

  assign overflow_sum = {1'b0, overflow_count} + 17'(overflow_lines);

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
      overflow_event <= 1'b0;
    end else begin
      overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      overflow_event <= overflow_lines != '0;
    end
  end

endmodule
