// Memory unit testbench: tile store, arbiter, crossbar, line setup and LANES lane fetch paths
module bcr_memory_tb;
  import bcr_pkg::*;

  localparam int CASE_WORDS = 3 + LINES * (4 + LINE_SAMPLES);
  localparam int MAX_CASES = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #0.5 clk = !clk;

  // vectors
  logic [63:0] tile [2048];
  logic [31:0] cases [1 + MAX_CASES * CASE_WORDS];
  string       vectors;
  int          flip;

  // tile store write port, as the tile receiver drives it
  logic        store_write;
  logic [2:0]  store_bank;
  logic [7:0]  store_address;
  logic [63:0] store_data;

  // memory path
  logic [LANES-1:0][1:0]       fetch_request;
  logic [LANES-1:0][1:0][2:0]  fetch_bank;
  logic [LANES-1:0][1:0][7:0]  fetch_address;
  logic [LANES-1:0][1:0]       fetch_grant;
  logic [LANES-1:0][1:0][63:0] fetch_data;
  logic [LANES-1:0][1:0]       fetch_data_valid;
  logic [7:0]                  bank_read;
  logic [7:0][7:0]             bank_read_address;
  logic [7:0][63:0]            bank_read_data;
  logic [LANES-1:0][1:0][2:0]  route_bank;
  logic [LANES-1:0][1:0]       route_valid;

  // line setup and lanes
  logic               setup_valid;
  logic [9:0]         setup_angle;
  logic [7:0]         setup_pitch;
  logic [3:0]         setup_line;
  logic               result_valid;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [11:0] step_x;
  logic signed [11:0] step_y;

  logic [LANES-1:0]       line_start;
  logic signed [19:0]     line_start_x;
  logic signed [19:0]     line_start_y;
  logic signed [11:0]     line_step_x;
  logic signed [11:0]     line_step_y;
  logic [LANES-1:0]       sample_valid;
  logic [LANES-1:0]       sample_in_tile;
  logic [LANES-1:0][7:0]  sample_value;
  logic [LANES-1:0][7:0]  sample_index;
  logic [LANES-1:0]       sample_last;
  logic [LANES-1:0]       lane_reading;
  logic [LANES-1:0]       fetch_busy;

  bcr_tile_store u_tile_store (
    .clk              (clk),
    .scan_en          (1'b0),
    .store_write      (store_write),
    .store_bank       (store_bank),
    .store_address    (store_address),
    .store_data       (store_data),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data   (bank_read_data)
  );

  bcr_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst              (rst),
    .fetch_request    (fetch_request),
    .fetch_bank       (fetch_bank),
    .fetch_address    (fetch_address),
    .fetch_grant      (fetch_grant),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .route_bank       (route_bank),
    .route_valid      (route_valid)
  );

  bcr_read_xbar u_read_xbar (
    .clk             (clk),
    .rst             (rst),
    .bank_read_data  (bank_read_data),
    .route_bank      (route_bank),
    .route_valid     (route_valid),
    .fetch_data      (fetch_data),
    .fetch_data_valid(fetch_data_valid)
  );

  bcr_line_setup u_line_setup (
    .clk         (clk),
    .rst         (rst),
    .setup_valid (setup_valid),
    .setup_angle (setup_angle),
    .setup_pitch (setup_pitch),
    .setup_line  (setup_line),
    .result_valid(result_valid),
    .start_x     (start_x),
    .start_y     (start_y),
    .step_x      (step_x),
    .step_y      (step_y)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    bcr_lane_fetch u_lane_fetch (
      .clk             (clk),
      .rst             (rst),
      .line_start      (line_start[j]),
      .line_start_x    (line_start_x),
      .line_start_y    (line_start_y),
      .line_step_x     (line_step_x),
      .line_step_y     (line_step_y),
      .fetch_request   (fetch_request[j]),
      .fetch_bank      (fetch_bank[j]),
      .fetch_address   (fetch_address[j]),
      .fetch_grant     (fetch_grant[j]),
      .fetch_data      (fetch_data[j]),
      .fetch_data_valid(fetch_data_valid[j]),
      .sample_valid    (sample_valid[j]),
      .sample_in_tile  (sample_in_tile[j]),
      .sample_value    (sample_value[j]),
      .sample_index    (sample_index[j]),
      .sample_last     (sample_last[j]),
      .lane_reading    (lane_reading[j]),
      .fetch_busy      (fetch_busy[j])
    );
  end

  // port rules of the lanes and the arbiter
  always @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < LANES; j++) begin
        for (int p = 0; p < 2; p++) begin
          if (fetch_request[j][p]) begin
            assert (fetch_bank[j][p][0] == 1'(p))
              else $error("lane %0d port %0d asks bank %0d", j, p, fetch_bank[j][p]);
          end
          assert (!fetch_grant[j][p] | fetch_request[j][p])
            else $error("grant without request, lane %0d port %0d", j, p);
        end
      end
      assert (!(store_write & (|bank_read))) else $error("tile store written while a lane reads");
      assert (!(|(line_start & fetch_busy))) else $error("line_start while the lane is busy");
    end
  end

  // sample checks
  int          errors = 0;
  int          case_base;
  int          line_of [LANES];
  int          expected_index [LANES];
  logic [LANES-1:0] lane_done;
  longint      cycle = 0;
  longint      last_sample_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end


  // stimulus changes and checks happen at the falling edge, clear of the design's rising edge
  always @(negedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (!rst & sample_valid[j]) begin
        automatic int base = case_base + 3 + line_of[j] * (4 + LINE_SAMPLES) + 4;
        automatic logic [31:0] expected = cases[base + expected_index[j]];
        if (line_of[j] == 0 && expected_index[j] == flip) begin
          expected = expected ^ 32'h1;
        end
        if (sample_index[j] != 8'(expected_index[j]) ||
            sample_in_tile[j] != expected[8] ||
            sample_value[j] != expected[7:0] ||
            sample_last[j] != (expected_index[j] == LINE_SAMPLES - 1)) begin
          if (errors < 10) begin
            $display("MISMATCH line %0d lane %0d t %0d: got in_tile %0d value %0d index %0d, expected in_tile %0d value %0d",
                     line_of[j], j, expected_index[j], sample_in_tile[j], sample_value[j],
                     sample_index[j], expected[8], expected[7:0]);
          end
          errors++;
        end
        expected_index[j]++;
        if (sample_last[j]) begin
          lane_done[j] = 1'b1;
          last_sample_cycle = cycle;
        end
      end
    end
  end

  task automatic write_tile();
    for (int b = 0; b < 2048; b++) begin
      @(negedge clk);
      store_write = 1'b1;
      store_bank = bank_of(7'(b >> 4), 4'(b & 15));
      store_address = bank_address_of(7'(b >> 4), 4'(b & 15));
      store_data = tile[b];
    end
    @(negedge clk);
    store_write = 1'b0;
  endtask

  // one batch: line setups one at a time as the sequencer runs them; lane j gets line_start in
  // the cycle after its result_valid, together with the next lane's setup_valid
  task automatic run_batch(input int first_line, input int angle, input int pitch, output longint cycles);
    longint first_start;
    logic [LANES-1:0] started;
    started = '0;
    lane_done = '0;
    @(negedge clk);
    for (int j = 0; j < LANES; j++) begin
      automatic int k = first_line + j;
      automatic int base = case_base + 3 + k * (4 + LINE_SAMPLES);
      if (k >= LINES) begin
        break;
      end
      setup_valid = 1'b1;
      setup_angle = 10'(angle);
      setup_pitch = 8'(pitch);
      setup_line = 4'(k);
      @(negedge clk);
      setup_valid = 1'b0;
      line_start = '0;
      while (!result_valid) begin
        @(negedge clk);
      end
      if (start_x != 20'(cases[base]) || start_y != 20'(cases[base + 1]) ||
          step_x != 12'(cases[base + 2]) || step_y != 12'(cases[base + 3])) begin
        $display("MISMATCH line setup k %0d: got %0d %0d %0d %0d", k, start_x, start_y, step_x, step_y);
        errors++;
      end
      @(negedge clk);
      line_start_x = start_x;
      line_start_y = start_y;
      line_step_x = step_x;
      line_step_y = step_y;
      line_start = LANES'(1) << j;
      line_of[j] = k;
      expected_index[j] = 0;
      started[j] = 1'b1;
      if (j == 0) begin
        first_start = cycle;
      end
    end
    @(negedge clk);
    line_start = '0;
    setup_valid = 1'b0;
    while ((lane_done & started) != started || (|fetch_busy)) begin
      @(negedge clk);
    end
    cycles = last_sample_cycle - first_start + 1;
  endtask

  initial begin
    int case_count;
    longint worst_per_line;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = -1;
    end
    $readmemh({vectors, "/tile.hex"}, tile);
    $readmemh({vectors, "/cases.hex"}, cases);
    case_count = int'(cases[0]);

    store_write = 1'b0;
    setup_valid = 1'b0;
    line_start = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    write_tile();
    repeat (4) @(negedge clk);

    worst_per_line = 0;
    for (int c = 0; c < case_count; c++) begin
      automatic int angle;
      automatic int pitch;
      automatic longint model_cycles;
      automatic longint total = 0;
      case_base = 1 + c * CASE_WORDS;
      angle = int'(cases[case_base]);
      pitch = int'(cases[case_base + 1]);
      model_cycles = longint'(cases[case_base + 2]);
      for (int first = 0; first < LINES; first += LANES) begin
        longint cycles;
        run_batch(first, angle, pitch, cycles);
        $display("BATCH angle %0d pitch %0d first line %0d cycles %0d", angle, pitch, first, cycles);
        total += cycles;
      end
      $display("ORIENTATION angle %0d pitch %0d cycles %0d model %0d per line %0d.%02d", angle, pitch,
               total, model_cycles, total / BATCHES, (total * 100 / BATCHES) % 100);
      if (total != model_cycles) begin
        $display("MISMATCH cycles of angle %0d pitch %0d: bench %0d, model %0d", angle, pitch, total, model_cycles);
        errors++;
      end
      if (total / BATCHES > worst_per_line) begin
        worst_per_line = total / BATCHES;
      end
    end

    $display("FIGURE memory_worst_cycles_per_line %0d", worst_per_line);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
