// Unit testbench of bcr_lane_fetch, with samples from the model and a bank model behind its ports
module lane_fetch_tb;
  import bcr_pkg::*;

  localparam int LINE_WORDS = 4 + LINE_SAMPLES;
  localparam int MAX_LINES = 128;
  localparam int FILL_DELAY = 4;

  logic clk = 1'b0;

  initial forever #0.5 clk = !clk;

  // vectors
  logic [63:0] tile [2048];
  logic [31:0] lines [1 + MAX_LINES * LINE_WORDS];
  string       vectors;
  int          line_count;

  // unit ports
  logic               rst = 1'b1;
  logic               line_start = 1'b0;
  logic signed [19:0] line_start_x = '0;
  logic signed [19:0] line_start_y = '0;
  logic signed [11:0] line_step_x = '0;
  logic signed [11:0] line_step_y = '0;
  logic [1:0]         fetch_request;
  logic [1:0][2:0]    fetch_bank;
  logic [1:0][7:0]    fetch_address;
  logic [1:0]         fetch_grant;
  logic [1:0][63:0]   fetch_data;
  logic [1:0]         fetch_data_valid;
  logic               sample_valid;
  logic               sample_in_tile;
  logic [7:0]         sample_value;
  logic [7:0]         sample_index;
  logic               sample_last;
  logic               lane_reading;
  logic               fetch_busy;

`ifdef FETCH_MUTANT
  bcr_lane_fetch #(.MUTANT(1'b1)) u_fetch (
`else
  bcr_lane_fetch u_fetch (
`endif
    .clk             (clk),
    .rst             (rst),
    .line_start      (line_start),
    .line_start_x    (line_start_x),
    .line_start_y    (line_start_y),
    .line_step_x     (line_step_x),
    .line_step_y     (line_step_y),
    .fetch_request   (fetch_request),
    .fetch_bank      (fetch_bank),
    .fetch_address   (fetch_address),
    .fetch_grant     (fetch_grant),
    .fetch_data      (fetch_data),
    .fetch_data_valid(fetch_data_valid),
    .sample_valid    (sample_valid),
    .sample_in_tile  (sample_in_tile),
    .sample_value    (sample_value),
    .sample_index    (sample_index),
    .sample_last     (sample_last),
    .lane_reading    (lane_reading),
    .fetch_busy      (fetch_busy)
  );

  // Arbiter and banks. A request is granted in the cycle it is presented, with a rate set per line,
  // and its word comes back on fetch_data four cycles later.
  logic [1:0]                     allow = '0;
  logic [FILL_DELAY:1][1:0]       return_valid;
  logic [FILL_DELAY:1][1:0][63:0] return_word;

  assign fetch_grant = fetch_request & allow;
  assign fetch_data_valid = return_valid[FILL_DELAY];
  assign fetch_data = return_word[FILL_DELAY];

  function automatic logic [63:0] bank_word(logic [2:0] bank, logic [7:0] address);
    return tile[{address[7:2], bank[2], address[1:0], bank[1:0]}];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[FILL_DELAY-1:1], fetch_grant};
    end
    for (int p = 0; p < 2; p++) begin
      return_word[1][p] <= bank_word(fetch_bank[p], fetch_address[p]);
    end
    for (int stage = 2; stage <= FILL_DELAY; stage++) begin
      return_word[stage] <= return_word[stage - 1];
    end
  end

  // checks at the falling edge, where every port has settled
  int     errors = 0;
  int     line = 0;
  int     expected_index = 0;
  bit     in_line = 1'b0;
  bit     reading_fell = 1'b0;
  int     grants = 0;
  int     words_in_flight_cycles = 0;
  int     stall_cycles = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("lane fetch: cycle %0d line %0d: %s", cycle, line, message);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (!rst) begin
      // words in flight
      if (|return_valid) begin
        words_in_flight_cycles++;
        if (!fetch_busy) begin
          fail($sformatf("fetch_busy 0 with a granted word in flight, return stages %b", return_valid));
        end
      end

      // line span and lane_reading
      if (in_line && !fetch_busy) begin
        fail("fetch_busy 0 between line_start and sample_last");
      end
      if (!in_line && fetch_busy) begin
        fail("fetch_busy 1 outside a line or after sample_last");
      end
      for (int p = 0; p < 2; p++) begin
        if (fetch_request[p]) begin
          if (!lane_reading) begin
            fail($sformatf("port %0d requests with lane_reading 0", p));
          end
          if (reading_fell || !in_line) begin
            fail($sformatf("port %0d requests after lane_reading fell", p));
          end
          if (fetch_bank[p][0] != 1'(p)) begin
            fail($sformatf("port %0d asks bank %0d", p, fetch_bank[p]));
          end
          stall_cycles += int'(!allow[p]);
        end
        grants += int'(fetch_grant[p]);
      end
      if (in_line && !lane_reading) begin
        reading_fell = 1'b1;
      end

      // samples against the model
      if (sample_valid) begin
        automatic logic [31:0] expected = lines[1 + line * LINE_WORDS + 4 + expected_index];
        if (!in_line || sample_index != 8'(expected_index) || sample_in_tile != expected[8] ||
            sample_value != expected[7:0] || sample_last != (expected_index == LINE_SAMPLES - 1)) begin
          fail($sformatf("sample %0d: in_tile %0d value %0d index %0d last %0d, model in_tile %0d value %0d",
                         expected_index, sample_in_tile, sample_value, sample_index, sample_last,
                         expected[8], expected[7:0]));
        end
        expected_index++;
        if (sample_last) begin
          in_line = 1'b0;
        end
      end
    end
  end

  // one cycle of stimulus, 100 ps after the rising edge like a register's outputs
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  // Lines in turn. Every fourth line runs with full grants and the others with random refusals, and
  // a new line starts only after fetch_busy has fallen, with a random gap.
  task automatic run_line(int index);
    automatic int base = 1 + index * LINE_WORDS;
    automatic int grant_percent = index % 4 == 0 ? 100 : 20 + 20 * (index % 4);
    automatic int timeout = 0;

    line = index;
    expected_index = 0;
    reading_fell = 1'b0;
    line_start = 1'b1;
    line_start_x = 20'(lines[base]);
    line_start_y = 20'(lines[base + 1]);
    line_step_x = 12'(lines[base + 2]);
    line_step_y = 12'(lines[base + 3]);
    next_cycle();
    line_start = 1'b0;
    in_line = 1'b1;

    while (in_line || fetch_busy) begin
      allow[0] = $urandom_range(99) < grant_percent;
      allow[1] = $urandom_range(99) < grant_percent;
      next_cycle();
      timeout++;
      if (timeout == 5000) begin
        $fatal(1, "lane fetch bench failed: line %0d stuck after %0d samples", index, expected_index);
      end
    end
    allow = '0;
    repeat ($urandom_range(1, 12)) next_cycle();
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "lane fetch bench failed: no +vectors");
    end
    $readmemh({vectors, "/tile.hex"}, tile);
    $readmemh({vectors, "/lines.hex"}, lines);
    line_count = int'(lines[0]);

    repeat (4) next_cycle();
    rst = 1'b0;
    repeat (4) next_cycle();
    for (int index = 0; index < line_count; index++) begin
      run_line(index);
    end

    $display("lane fetch: %0d lines, %0d grants, %0d refused request cycles, %0d cycles with a word in flight",
             line_count, grants, stall_cycles, words_in_flight_cycles);
    if (grants == 0 || stall_cycles == 0) begin
      fail("no grant or no refusal in the traffic");
    end
    if (errors != 0) begin
      $fatal(1, "lane fetch bench failed: %0d errors", errors);
    end
    $display("lane fetch bench passed: every sample matched the model, fetch_busy covered every word in flight");
    $finish;
  end

  // time-out
  initial begin
    #2ms;
    $fatal(1, "lane fetch bench failed: time-out");
  end

endmodule
