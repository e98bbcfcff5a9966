// Unit testbench of the edge locator, width quantizer, edge writer and edge store against model/edges.py
module bcr_edges_tb;
  import bcr_pkg::*;

  localparam int SAMPLES = 181;
  localparam int MAX_TILES = 32;
  localparam int STRIDE = 1 + REGION_WORDS;
  localparam int MAX_BEATS = MAX_TILES * LINES * (REGION_RECORDS + 1) + 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Vectors written by make_vectors.py
  string       vectors;
  logic [31:0] config_words [MAX_TILES + 1];
  logic [8:0]  samples [MAX_TILES * LINES * SAMPLES];
  logic [31:0] words [MAX_TILES * LINES * STRIDE];
  logic [39:0] beats_forward [MAX_BEATS];
  logic [39:0] beats_reverse [MAX_BEATS];
  int          tiles;

  // Pacing: percentages of idle sample cycles and of cycles without elem_ready
  int gap_percent;
  int stall_percent;

  // Lanes
  logic [7:0]             threshold;
  logic [LANES-1:0]       line_start;
  logic                   line_list;
  logic [LANES-1:0]       sample_valid;
  logic [LANES-1:0]       sample_in_tile;
  logic [LANES-1:0][7:0]  sample_value;
  logic [LANES-1:0]       sample_last;
  logic [LANES-1:0]       edge_write_valid;
  logic [LANES-1:0][7:0]  edge_write_address;
  logic [LANES-1:0][31:0] edge_write_data;
  logic [LANES-1:0]       edge_write_list;
  logic [LANES-1:0]       line_done;
  logic [LANES-1:0][7:0]  line_records;
  logic [LANES-1:0]       line_overflow;

  // Each lane's edge path runs on its own gated clock, with the enable that bcr_lane gives its clock
  // gate, so a missing enable term shows up as a wrong record. Stimulus changes on the falling edge to
  // keep clear of the gated clock's rising edge.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic        line_busy;
    logic        gate_enable;
    logic        gated_clk;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        line_busy <= 1'b0;
      end else if (line_start[j]) begin
        line_busy <= 1'b1;
      end else if (line_done[j]) begin
        line_busy <= 1'b0;
      end
    end

    always_latch begin
      if (!clk) begin
        gate_enable = rst | line_start[j] | line_busy;
      end
    end

    assign gated_clk = clk & gate_enable;

    logic        edge_valid;
    logic [11:0] edge_position;
    logic        edge_rising;
    logic        edge_credit;
    logic        run_end;
    logic        run_empty;
    logic [11:0] run_end_position;
    logic        record_valid;
    logic [15:0] record;
    logic        record_line_end;
    logic        record_credit;

    bcr_edge_locator u_locator (
      .clk                (gated_clk),
      .rst                (rst),
      .edge_threshold_min (threshold),
      .line_start         (line_start[j]),
      .sample_valid       (sample_valid[j]),
      .sample_in_tile     (sample_in_tile[j]),
      .sample_value       (sample_value[j]),
      .sample_last        (sample_last[j]),
      .edge_valid         (edge_valid),
      .edge_position      (edge_position),
      .edge_rising        (edge_rising),
      .edge_credit        (edge_credit),
      .run_end            (run_end),
      .run_empty          (run_empty),
      .run_end_position   (run_end_position)
    );

    bcr_width_quantizer u_quantizer (
      .clk              (gated_clk),
      .rst              (rst),
      .line_start       (line_start[j]),
      .edge_valid       (edge_valid),
      .edge_position    (edge_position),
      .edge_rising      (edge_rising),
      .edge_credit      (edge_credit),
      .run_end          (run_end),
      .run_empty        (run_empty),
      .run_end_position (run_end_position),
      .record_valid     (record_valid),
      .record           (record),
      .record_line_end  (record_line_end),
      .record_credit    (record_credit)
    );

    bcr_edge_writer #(.LANE(j)) u_writer (
      .clk                (gated_clk),
      .rst                (rst),
      .line_start         (line_start[j]),
      .line_list          (line_list),
      .record_valid       (record_valid),
      .record             (record),
      .record_line_end    (record_line_end),
      .record_credit      (record_credit),
      .edge_write_valid   (edge_write_valid[j]),
      .edge_write_address (edge_write_address[j]),
      .edge_write_data    (edge_write_data[j]),
      .edge_write_list    (edge_write_list[j]),
      .line_done          (line_done[j]),
      .line_records       (line_records[j]),
      .line_overflow      (line_overflow[j])
    );
  end

  // Edge store
  logic                  batch_ready;
  logic                  batch_list;
  logic [LANES-1:0]      batch_lines;
  logic [LANES-1:0][7:0] batch_records;
  logic [LANES-1:0][3:0] batch_line;
  logic [15:0]           batch_tile;
  logic                  batch_tile_end;
  logic                  list_released;
  logic                  list_released_index;
  logic [1:0]            elem_valid;
  logic [1:0]            elem_ready;
  logic [1:0]            elem_colour;
  logic [1:0][14:0]      elem_width;
  logic [1:0]            elem_first;
  logic [1:0]            elem_last;
  logic [1:0]            elem_empty;
  logic [1:0][3:0]       elem_line;
  logic [1:0][15:0]      elem_tile;
  logic [1:0]            elem_tile_end;

  bcr_edge_store u_edge_store (
    .clk                 (clk),
    .scan_en             (1'b0),
    .rst                 (rst),
    .edge_write_valid    (edge_write_valid),
    .edge_write_address  (edge_write_address),
    .edge_write_data     (edge_write_data),
    .edge_write_list     (edge_write_list),
    .batch_ready         (batch_ready),
    .batch_list          (batch_list),
    .batch_lines         (batch_lines),
    .batch_records       (batch_records),
    .batch_line          (batch_line),
    .batch_tile          (batch_tile),
    .batch_tile_end      (batch_tile_end),
    .list_released       (list_released),
    .list_released_index (list_released_index),
    .elem_valid          (elem_valid),
    .elem_ready          (elem_ready),
    .elem_colour         (elem_colour),
    .elem_width          (elem_width),
    .elem_first          (elem_first),
    .elem_last           (elem_last),
    .elem_empty          (elem_empty),
    .elem_line           (elem_line),
    .elem_tile           (elem_tile),
    .elem_tile_end       (elem_tile_end)
  );

  // Error log
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Write checker: every word and every record count against the model
  int line_of_lane [LANES];
  int written [LANES];
  logic [LANES-1:0] done_seen;
  longint last_sample_cycle [LANES];
  int overflow_seen = 0;
  int shortest_finish = 1000000;
  int longest_finish = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < LANES; j++) begin
        if (edge_write_valid[j]) begin
          int base;
          base = line_of_lane[j] * STRIDE;
          if (edge_write_address[j] !== 8'(j * REGION_WORDS + written[j])) begin
            fail($sformatf("lane %0d line %0d: word %0d at address %0d", j, line_of_lane[j], written[j],
                           edge_write_address[j]));
          end
          if (edge_write_data[j] !== words[base + 1 + written[j]]) begin
            fail($sformatf("lane %0d line %0d: word %0d is %08x, model %08x", j, line_of_lane[j], written[j],
                           edge_write_data[j], words[base + 1 + written[j]]));
          end
          if (edge_write_list[j] !== line_list) begin
            fail($sformatf("lane %0d: word written to list %0d", j, edge_write_list[j]));
          end
          written[j]++;
        end
        if (sample_valid[j] && sample_last[j]) begin
          last_sample_cycle[j] = cycle;
        end
        if (line_done[j]) begin
          int count;
          int finish;
          finish = int'(cycle - last_sample_cycle[j]);
          shortest_finish = (finish < shortest_finish) ? finish : shortest_finish;
          longest_finish = (finish > longest_finish) ? finish : longest_finish;
          count = int'(words[line_of_lane[j] * STRIDE][7:0]);
          if (line_records[j] !== 8'(count) || written[j] != (count + 1) / 2
              || line_overflow[j] !== words[line_of_lane[j] * STRIDE][8]) begin
            fail($sformatf("lane %0d line %0d: %0d records in %0d words, overflow %0d, model %0d, overflow %0d", j,
                           line_of_lane[j], line_records[j], written[j], line_overflow[j], count,
                           words[line_of_lane[j] * STRIDE][8]));
          end
          overflow_seen += int'(line_overflow[j]);
          done_seen[j] <= 1'b1;
        end
      end
    end
  end

  // Write queue occupancy, against the bound of the record budget
  int queue_most [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_occupancy
    always @(posedge clk) begin
      if (!rst && int'(u_edge_store.g_queue[j].count) > queue_most[j]) begin
        queue_most[j] = int'(u_edge_store.g_queue[j].count);
      end
    end
  end

  // Stream checkers
  int   beat_count [2];
  int   beat_index [2];
  logic [39:0] expected;

  always @(posedge clk) begin
    if (rst) begin
      elem_ready <= 2'b00;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (elem_valid[d] && elem_ready[d]) begin
          expected = (d == 0) ? beats_forward[1 + beat_index[d]] : beats_reverse[1 + beat_index[d]];
          if (beat_index[d] >= beat_count[d]) begin
            fail($sformatf("direction %0d: beat beyond the model's %0d", d, beat_count[d]));
          end else if ({elem_tile_end[d], elem_tile[d], elem_empty[d], elem_first[d], elem_last[d], elem_line[d],
                        elem_colour[d], elem_width[d]} !== expected) begin
            fail($sformatf("direction %0d beat %0d: tile %0d end %0d line %0d first %0d last %0d empty %0d colour %0d width %0d, model %010x",
                           d, beat_index[d], elem_tile[d], elem_tile_end[d], elem_line[d], elem_first[d],
                           elem_last[d], elem_empty[d], elem_colour[d], elem_width[d], expected));
          end
          beat_index[d]++;
        end
        elem_ready[d] <= ($urandom_range(99) >= stall_percent);
      end
    end
  end

  // List ownership, as the sequencer keeps it
  int released [2];
  int used [2];
  int worst_batch_cycles;
  int worst_batch_excess;
  int batch_beats;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (list_released) begin
      released[list_released_index] <= released[list_released_index] + 1;
    end
  end

  task automatic feed(int lane, int line_id);
    for (int t = 0; t < SAMPLES; t++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        sample_valid[lane] <= 1'b0;
      end
      @(negedge clk);
      sample_valid[lane] <= 1'b1;
      sample_in_tile[lane] <= samples[line_id * SAMPLES + t][8];
      sample_value[lane] <= samples[line_id * SAMPLES + t][8] ? samples[line_id * SAMPLES + t][7:0] : 8'($urandom);
      sample_last[lane] <= (t == SAMPLES - 1);
    end
    @(negedge clk);
    sample_valid[lane] <= 1'b0;
    sample_last[lane] <= 1'b0;
  endtask

  // Batch timing for the rate figure: from the start of the streams to list_released
  int ready_beats [$];
  int start_cycle;

  always @(posedge clk) begin
    if (u_edge_store.stream_start) begin
      start_cycle <= int'(cycle);
    end
    if (list_released && ready_beats.size() > 0) begin
      int cycles;
      int beats;
      cycles = int'(cycle) - start_cycle;
      beats = ready_beats.pop_front();
      if (cycles > worst_batch_cycles) begin
        worst_batch_cycles = cycles;
      end
      if (cycles - beats > worst_batch_excess) begin
        worst_batch_excess = cycles - beats;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/edge";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/words.hex"}, words);
    $readmemh({vectors, "/beats_forward.hex"}, beats_forward);
    $readmemh({vectors, "/beats_reverse.hex"}, beats_reverse);
    tiles = int'(config_words[0]);
    beat_count[0] = int'(beats_forward[0]);
    beat_count[1] = int'(beats_reverse[0]);
    if (tiles < 1 || tiles > MAX_TILES || beat_count[0] < 1 || beat_count[1] < 1) begin
      $fatal(1, "vectors in %s missing or out of range", vectors);
    end

    line_start = '0;
    sample_valid = '0;
    sample_in_tile = '0;
    sample_value = '0;
    sample_last = '0;
    batch_ready = 1'b0;
    line_list = 1'b0;
    done_seen = '0;
    for (int j = 0; j < LANES; j++) begin
      written[j] = 0;
      line_of_lane[j] = 0;
    end
    repeat (4) @(negedge clk);
    rst <= 1'b0;

    for (int tile = 0; tile < tiles; tile++) begin
      threshold = config_words[1 + tile][7:0];
      for (int batch = 0; batch * LANES < LINES; batch++) begin
        logic list;
        logic [LANES-1:0] active;
        list = 1'(batch + tile * ((LINES + LANES - 1) / LANES));
        while (used[list] != released[list]) begin
          @(negedge clk);
        end
        used[list]++;

        // Lines of the batch
        active = '0;
        @(negedge clk);
        for (int j = 0; j < LANES; j++) begin
          if (batch * LANES + j < LINES) begin
            active[j] = 1'b1;
            line_of_lane[j] = tile * LINES + batch * LANES + j;
            written[j] = 0;
          end
        end
        line_start <= active;
        line_list <= list;
        done_seen <= '0;
        @(negedge clk);
        line_start <= '0;
        for (int j = 0; j < LANES; j++) begin
          if (active[j]) begin
            fork
              automatic int lane = j;
              automatic int line_id = tile * LINES + batch * LANES + j;
              feed(lane, line_id);
            join_none
          end
        end
        wait fork;
        while ((done_seen & active) != active) begin
          @(negedge clk);
        end

        // Hand the batch to the store
        batch_beats = 0;
        for (int j = 0; j < LANES; j++) begin
          batch_records[j] = active[j] ? line_records[j] : 8'd0;
          batch_line[j] = 4'(batch * LANES + j);
          batch_beats += (batch_records[j] == 0) ? int'(active[j]) : int'(batch_records[j]);
        end
        batch_lines <= active;
        batch_list <= list;
        batch_tile <= 16'(tile);
        batch_tile_end <= (batch + 1) * LANES >= LINES;
        batch_ready <= 1'b1;
        ready_beats.push_back(batch_beats);
        @(negedge clk);
        batch_ready <= 1'b0;
      end
    end

    // Drain
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      if (beat_index[0] >= beat_count[0] && beat_index[1] >= beat_count[1] && used[0] == released[0]
          && used[1] == released[1]) begin
        break;
      end
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (beat_index[0] != beat_count[0] || beat_index[1] != beat_count[1]) begin
      fail($sformatf("beats seen %0d and %0d, model %0d and %0d", beat_index[0], beat_index[1], beat_count[0],
                     beat_count[1]));
    end
    $display("RESULT tiles %0d beats %0d, gap %0d%%, stall %0d%%, worst batch %0d cycles, %0d over its beats",
             tiles, beat_count[0], gap_percent, stall_percent, worst_batch_cycles, worst_batch_excess);
    $display("RESULT last sample to line_done %0d to %0d cycles", shortest_finish, longest_finish);
    $display("RESULT %0d lines over the record budget, write queue holds at most %0d %0d %0d %0d words",
             overflow_seen, queue_most[0], queue_most[LANES > 1 ? 1 : 0], queue_most[LANES > 2 ? 2 : 0],
             queue_most[LANES > 3 ? 3 : 0]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000);
    $fatal(1, "FAIL: time-out");
  end

endmodule
