// Memory side of a lane: steps along the line, looks each sample's words up in the word cache,
// asks the bank arbiter for the missing ones on two ports (one per word parity), and interpolates
// the samples in order once their words have arrived. Each port holds a request register and one
// waiting request; a refused request stays in its register and is asked again in the next cycle.
// A granted word comes back on fetch_data four cycles after its grant.
module bcr_lane_fetch
  import bcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // line parameters
  input  logic               line_start,
  input  logic signed [19:0] line_start_x,
  input  logic signed [19:0] line_start_y,
  input  logic signed [11:0] line_step_x,
  input  logic signed [11:0] line_step_y,

  // bank arbiter and read crossbar
  output logic [1:0]         fetch_request,
  output logic [1:0][2:0]    fetch_bank,
  output logic [1:0][7:0]    fetch_address,
  input  logic [1:0]         fetch_grant,
  input  logic [1:0][63:0]   fetch_data,
  input  logic [1:0]         fetch_data_valid,

  // samples to the edge locator
  output logic               sample_valid,
  output logic               sample_in_tile,
  output logic [7:0]         sample_value,
  output logic [7:0]         sample_index,
  output logic               sample_last,
  output logic               lane_reading,
  output logic               fetch_busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FILL_DELAY = 4;

  // stepper
  logic       step_valid;
  logic [7:0] step_index;
  logic       step_last;
  logic       step_in_tile;
  logic [6:0] step_row;
  logic [6:0] step_row_below;
  logic [6:0] step_column;
  logic [3:0] step_word_right;
  logic       step_straddle;
  logic [3:0][2:0] step_slot;
  logic [3:0] step_fraction_x;
  logic [3:0] step_fraction_y;
  logic       lookup_accept;

  bcr_line_stepper u_line_stepper (
    .clk            (clk),
    .rst            (rst),
    .line_start     (line_start),
    .line_start_x   (line_start_x),
    .line_start_y   (line_start_y),
    .line_step_x    (line_step_x),
    .line_step_y    (line_step_y),
    .advance        (lookup_accept),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .step_last      (step_last),
    .step_in_tile   (step_in_tile),
    .step_row       (step_row),
    .step_row_below (step_row_below),
    .step_column    (step_column),
    .step_word_right(step_word_right),
    .step_straddle  (step_straddle),
    .step_slot      (step_slot),
    .step_fraction_x(step_fraction_x),
    .step_fraction_y(step_fraction_y)
  );

  // request ports: entry 0 is the request register, entry 1 waits behind it
  logic [1:0]           port_valid_0;
  logic [1:0]           port_valid_1;
  logic [1:0][11:0]     port_entry_0;
  logic [1:0][11:0]     port_entry_1;
  logic [1:0]           port_space;
  logic [1:0]           push_valid;
  logic [1:0][2:0]      push_bank;
  logic [1:0][7:0]      push_address;
  logic [1:0][1:0]      push_slot;
  logic [1:0][11:0]     push_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_space[p] = !port_valid_1[p];
      push_entry[p] = {push_slot[p], push_bank[p][2:1], push_address[p]};
      fetch_request[p] = port_valid_0[p];
      fetch_bank[p] = {port_entry_0[p][9:8], 1'(p)};
      fetch_address[p] = port_entry_0[p][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_0 <= '0;
      port_valid_1 <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (fetch_grant[p]) begin
          port_valid_0[p] <= port_valid_1[p] | push_valid[p];
          port_valid_1[p] <= port_valid_1[p] & push_valid[p];
        end else if (port_valid_0[p]) begin
          port_valid_1[p] <= port_valid_1[p] | push_valid[p];
        end else begin
          port_valid_0[p] <= push_valid[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (fetch_grant[p] | !port_valid_0[p]) begin
        port_entry_0[p] <= port_valid_1[p] ? port_entry_1[p] : push_entry[p];
      end
      if (port_valid_0[p] & !port_valid_1[p]) begin
        port_entry_1[p] <= push_entry[p];
      end
    end
  end

  // granted slots, waiting for their words
  logic [FILL_DELAY:1][1:0]      delay_valid;
  logic [FILL_DELAY:1][1:0][1:0] delay_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[FILL_DELAY-1:1], fetch_grant};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      delay_slot[1][p] <= port_entry_0[p][11:10];
    end
    for (int stage = 2; stage <= FILL_DELAY; stage++) begin
      delay_slot[stage] <= delay_slot[stage - 1];
    end
  end

  // sample queue between lookup and pixel select, head in entry 0
  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][23:0] queue_entry;
  logic [23:0]                  lookup_entry;
  logic                         queue_space;
  logic                         read_ready;
  logic                         read_take;
  logic [3:0][7:0]              read_pixels;
  logic                         resampler_busy;

  assign lookup_entry = {step_index, step_last, step_in_tile, step_row[1:0], step_column[3:0],
                         step_fraction_x, step_fraction_y};
  assign queue_space = !queue_valid[QUEUE_DEPTH-1];
  assign read_take = read_ready;

  // entry i moves to i - 1 when the head leaves; the lookup fills the first free entry
  logic [QUEUE_DEPTH-1:0]       queue_behind;
  logic [QUEUE_DEPTH-1:0]       queue_ahead;
  logic [QUEUE_DEPTH-1:0][23:0] queue_entry_behind;

  assign queue_behind = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign queue_ahead = {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign queue_entry_behind = {24'd0, queue_entry[QUEUE_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (read_take) begin
      queue_valid <= queue_behind | ({QUEUE_DEPTH{lookup_accept}} & queue_valid & ~queue_behind);
    end else begin
      queue_valid <= queue_valid | ({QUEUE_DEPTH{lookup_accept}} & queue_ahead);
    end
  end

  // the lookup's entry is written into the first free place every cycle, and only its valid bit
  // waits for the accept, which keeps the accept off the data enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_take) begin
        queue_entry[i] <= queue_behind[i] ? queue_entry_behind[i] : lookup_entry;
      end else if (!queue_valid[i]) begin
        queue_entry[i] <= lookup_entry;
      end
    end
  end

  bcr_word_cache u_word_cache (
    .clk           (clk),
    .rst           (rst),
    .line_start    (line_start),
    .lookup_valid  (step_valid),
    .lookup_in_tile(step_in_tile),
    .lookup_index  (step_index),
    .lookup_row       (step_row),
    .lookup_row_below (step_row_below),
    .lookup_column    (step_column),
    .lookup_word_right(step_word_right),
    .lookup_straddle  (step_straddle),
    .lookup_slot      (step_slot),
    .port_space    (port_space),
    .queue_space   (queue_space),
    .lookup_accept (lookup_accept),
    .push_valid    (push_valid),
    .push_bank     (push_bank),
    .push_address  (push_address),
    .push_slot     (push_slot),
    .fill_valid    (fetch_data_valid),
    .fill_slot     (delay_slot[FILL_DELAY]),
    .fill_data     (fetch_data),
    .read_valid    (queue_valid[0]),
    .read_in_tile  (queue_entry[0][14]),
    .read_row      (queue_entry[0][13:12]),
    .read_column   (queue_entry[0][11:8]),
    .read_ready    (read_ready),
    .read_take     (read_take),
    .read_pixels   (read_pixels)
  );

  bcr_resampler u_resampler (
    .clk           (clk),
    .rst           (rst),
    .pixel_valid   (read_take),
    .pixel_in_tile (queue_entry[0][14]),
    .pixel_index   (queue_entry[0][23:16]),
    .pixel_last    (queue_entry[0][15]),
    .pixels        (read_pixels),
    .fraction_x    (queue_entry[0][7:4]),
    .fraction_y    (queue_entry[0][3:0]),
    .sample_valid  (sample_valid),
    .sample_in_tile(sample_in_tile),
    .sample_value  (sample_value),
    .sample_index  (sample_index),
    .sample_last   (sample_last),
    .busy          (resampler_busy)
  );

  // activity
  assign lane_reading = step_valid | (|port_valid_0);
  assign fetch_busy = lane_reading | (|delay_valid) | queue_valid[0] | resampler_busy;

endmodule
