// Unit testbench of bcr_resampler with reset pulses in the middle of traffic
module resampler_tb;

  localparam int CYCLES = 40000;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic            pixel_valid = 1'b0;
  logic            pixel_in_tile = 1'b0;
  logic [7:0]      pixel_index = '0;
  logic            pixel_last = 1'b0;
  logic [3:0][7:0] pixels = '0;
  logic [3:0]      fraction_x = '0;
  logic [3:0]      fraction_y = '0;
  logic            sample_valid;
  logic            sample_in_tile;
  logic [7:0]      sample_value;
  logic [7:0]      sample_index;
  logic            sample_last;
  logic            busy;

  bcr_resampler u_resampler (
    .clk           (clk),
    .rst           (rst),
    .pixel_valid   (pixel_valid),
    .pixel_in_tile (pixel_in_tile),
    .pixel_index   (pixel_index),
    .pixel_last    (pixel_last),
    .pixels        (pixels),
    .fraction_x    (fraction_x),
    .fraction_y    (fraction_y),
    .sample_valid  (sample_valid),
    .sample_in_tile(sample_in_tile),
    .sample_value  (sample_value),
    .sample_index  (sample_index),
    .sample_last   (sample_last),
    .busy          (busy)
  );

`ifdef MUTANT
  defparam u_resampler.MUTANT = 1'b1;
`endif

  // Expected value, in the form of model/geometry.py interpolate()
  function automatic int interpolate(input logic [3:0][7:0] p, input int fx, input int fy);
    int top;
    int bottom;
    top = (int'(p[0]) << 4) + (int'(p[1]) - int'(p[0])) * fx;
    bottom = (int'(p[2]) << 4) + (int'(p[3]) - int'(p[2])) * fx;
    return ((top << 4) + (bottom - top) * fy + 128) >> 8;
  endfunction

  typedef struct {
    int         taken;
    logic       in_tile;
    logic [7:0] value;
    logic [7:0] index;
    logic       last;
  } sample_t;

  sample_t expected[$];
  int      cycle = 0;
  int      last_reset = -100;
  int      errors = 0;
  int      samples = 0;
  int      resets = 0;
  int      resets_in_flight = 0;
  int      resets_stage_2 = 0;
  int      first_after_reset = 0;
  bit      after_reset = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("resampler FAIL [cycle %0d] %s", cycle, text);
    end
  endtask

  // Scoreboard
  always @(posedge clk) begin
    if (rst) begin
      resets++;
      last_reset = cycle;
      if (expected.size() != 0) begin
        resets_in_flight++;
      end
      foreach (expected[i]) begin
        if (expected[i].taken == cycle - 2) begin
          resets_stage_2++;
        end
      end
      expected.delete();
      after_reset = 1'b1;
    end else if (pixel_valid) begin
      expected.push_back('{taken: cycle, in_tile: pixel_in_tile,
                           value: pixel_in_tile ? 8'(interpolate(pixels, fraction_x, fraction_y)) : 8'd0,
                           index: pixel_index, last: pixel_last});
    end
    cycle++;
  end

  // Output check, half a cycle after each edge
  always @(negedge clk) begin
    automatic int edge_cycle = cycle - 1;
    automatic int in_flight = expected.size();

    if (sample_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("sample_valid with no pixel in flight, %0d cycle(s) after a reset",
                       edge_cycle - last_reset + 1));
      end else begin
        automatic sample_t want = expected.pop_front();
        if (edge_cycle - want.taken != LATENCY - 1) begin
          fail($sformatf("sample of pixel %0d left %0d cycles after it, not %0d",
                         want.index, edge_cycle - want.taken + 1, LATENCY));
        end
        if (sample_in_tile !== want.in_tile || sample_value !== want.value || sample_index !== want.index
            || sample_last !== want.last) begin
          fail($sformatf("sample in_tile %b value %0d index %0d last %b, expected %b %0d %0d %b",
                         sample_in_tile, sample_value, sample_index, sample_last,
                         want.in_tile, want.value, want.index, want.last));
        end
        samples++;
        if (after_reset) begin
          first_after_reset++;
          after_reset = 1'b0;
        end
      end
    end else if (sample_valid !== 1'b0) begin
      fail("sample_valid unknown");
    end else if (expected.size() != 0 && edge_cycle - expected[0].taken >= LATENCY - 1) begin
      fail($sformatf("sample of pixel %0d missing", expected[0].index));
      void'(expected.pop_front());
    end

    if (busy !== (in_flight != 0)) begin
      fail($sformatf("busy is %b with %0d samples in flight", busy, in_flight));
    end
  end

  // Stimulus
  task automatic pixel(input bit valid);
    pixel_valid <= valid;
    pixel_in_tile <= ($urandom_range(0, 7) != 0);
    pixel_index <= valid ? pixel_index + 8'd1 : pixel_index;
    pixel_last <= ($urandom_range(0, 30) == 0);
    for (int i = 0; i < 4; i++) begin
      case ($urandom_range(0, 5))
        0: pixels[i] <= 8'd0;
        1: pixels[i] <= 8'd255;
        default: pixels[i] <= 8'($urandom);
      endcase
    end
    fraction_x <= 4'($urandom);
    fraction_y <= 4'($urandom);
  endtask

  task automatic pulse(input int length);
    rst <= 1'b1;
    repeat (length) begin
      pixel($urandom_range(0, 1));
      @(negedge clk);
    end
    rst <= 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // a lone pixel, reset while it is in each stage
    for (int stage = 1; stage <= 3; stage++) begin
      pixel(1'b1);
      @(negedge clk);
      pixel(1'b0);
      repeat (stage - 1) @(negedge clk);
      pulse(1);
      repeat (6) begin
        pixel(1'b1);
        @(negedge clk);
      end
      pixel(1'b0);
      repeat (4) @(negedge clk);
    end

    // full stream, one-cycle pulses
    repeat (200) begin
      repeat ($urandom_range(3, 12)) begin
        pixel(1'b1);
        @(negedge clk);
      end
      pulse(1);
    end

    // random gaps, pulses of one to three cycles
    while (cycle < CYCLES) begin
      if ($urandom_range(0, 40) == 0) begin
        pulse($urandom_range(0, 3) == 0 ? $urandom_range(2, 3) : 1);
      end else begin
        pixel($urandom_range(0, 3) != 0);
        @(negedge clk);
      end
    end

    pixel(1'b0);
    repeat (LATENCY + 2) @(negedge clk);

    if (resets_stage_2 < 100 || first_after_reset < 100) begin
      fail($sformatf("only %0d resets hit a pixel in stage 2 and %0d were followed by a sample",
                     resets_stage_2, first_after_reset));
    end
    if (errors != 0) begin
      $display("resampler bench failed: %0d errors", errors);
      $fatal(1);
    end
    $display("resampler bench passed: %0d samples, %0d reset cycles,", samples, resets,
             " %0d with samples in flight, %0d with one in stage 2", resets_in_flight, resets_stage_2);
    $finish;
  end

endmodule
