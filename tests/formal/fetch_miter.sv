// Lane fetch path against mutant 6 under the arbiter's, the crossbar's and the sequencer's rules
// The control with free grants and the cover keep the copies' start state and compare fetch_busy alone.
`ifdef FREE_GRANT
`define PORTS_ONLY
`endif
`ifdef COVER
`define PORTS_ONLY
`endif

`ifdef PORTS_ONLY
`define SAME(name) \
  always_comb begin \
    if (init) assume (gold.name == mutant.name); \
  end
`else
`define SAME(name) \
  always_comb begin \
    if (init) assume (gold.name == mutant.name); \
    else assert (gold.name == mutant.name); \
  end
`endif

module fetch_miter (
  input  logic               clk,
  input  logic               rst,
  input  logic               line_start,
  input  logic signed [19:0] line_start_x,
  input  logic signed [19:0] line_start_y,
  input  logic signed [11:0] line_step_x,
  input  logic signed [11:0] line_step_y,
  input  logic [1:0]         fetch_grant,
  input  logic [1:0][63:0]   fetch_data
);

  logic [1:0]       fetch_request[2];
  logic [1:0][2:0]  fetch_bank[2];
  logic [1:0][7:0]  fetch_address[2];
  logic             sample_valid[2];
  logic             sample_in_tile[2];
  logic [7:0]       sample_value[2];
  logic [7:0]       sample_index[2];
  logic             sample_last[2];
  logic             lane_reading[2];
  logic             fetch_busy[2];
  logic [3:0][1:0]  route_valid;
  logic [1:0]       fetch_data_valid;

  bcr_lane_fetch gold (
    .clk, .rst, .line_start, .line_start_x, .line_start_y, .line_step_x, .line_step_y,
    .fetch_request(fetch_request[0]), .fetch_bank(fetch_bank[0]), .fetch_address(fetch_address[0]),
    .fetch_grant, .fetch_data, .fetch_data_valid, .sample_valid(sample_valid[0]),
    .sample_in_tile(sample_in_tile[0]), .sample_value(sample_value[0]), .sample_index(sample_index[0]),
    .sample_last(sample_last[0]), .lane_reading(lane_reading[0]), .fetch_busy(fetch_busy[0])
  );

  bcr_lane_fetch_mutant #(.MUTANT(1'b1)) mutant (
    .clk, .rst, .line_start, .line_start_x, .line_start_y, .line_step_x, .line_step_y,
    .fetch_request(fetch_request[1]), .fetch_bank(fetch_bank[1]), .fetch_address(fetch_address[1]),
    .fetch_grant, .fetch_data, .fetch_data_valid, .sample_valid(sample_valid[1]),
    .sample_in_tile(sample_in_tile[1]), .sample_value(sample_value[1]), .sample_index(sample_index[1]),
    .sample_last(sample_last[1]), .lane_reading(lane_reading[1]), .fetch_busy(fetch_busy[1])
  );

  // reset in the first cycle
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (rst);
    end
  end

  // The read crossbar returns each granted word four cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= '0;
    end else begin
      route_valid <= {route_valid[2:0], fetch_grant};
    end
  end

  assign fetch_data_valid = route_valid[3];

  // Port rules: a grant only for a port that asks, and a line start only with nothing in flight
  always_comb begin
`ifndef FREE_GRANT
    assume ((fetch_grant & ~fetch_request[0]) == 2'b00);
`endif
    assume (!(line_start && fetch_busy[0]));
  end

  // ports
  always_comb begin
    if (!init) begin
      busy_port: assert (fetch_busy[0] == fetch_busy[1]);
`ifndef PORTS_ONLY
      assert (fetch_request[0] == fetch_request[1]);
      assert (fetch_bank[0] == fetch_bank[1]);
      assert (fetch_address[0] == fetch_address[1]);
      assert (sample_valid[0] == sample_valid[1]);
      assert (sample_in_tile[0] == sample_in_tile[1]);
      assert (sample_value[0] == sample_value[1]);
      assert (sample_index[0] == sample_index[1]);
      assert (sample_last[0] == sample_last[1]);
      assert (lane_reading[0] == lane_reading[1]);
`endif
    end
  end

  // Both copies power up in the same state, as one chip would.
  `SAME(port_valid_0)
  `SAME(port_valid_1)
  `SAME(port_entry_0)
  `SAME(port_entry_1)
  `SAME(delay_valid)
  `SAME(delay_slot)
  `SAME(queue_valid)
  `SAME(queue_entry)
  `SAME(u_line_stepper.step_x)
  `SAME(u_line_stepper.step_y)
  `SAME(u_line_stepper.position_x)
  `SAME(u_line_stepper.position_y)
  `SAME(u_line_stepper.step_valid)
  `SAME(u_line_stepper.step_index)
  `SAME(u_line_stepper.step_last)
  `SAME(u_line_stepper.step_in_tile)
  `SAME(u_line_stepper.step_row)
  `SAME(u_line_stepper.step_row_below)
  `SAME(u_line_stepper.step_column)
  `SAME(u_line_stepper.step_word_right)
  `SAME(u_line_stepper.step_straddle)
  `SAME(u_line_stepper.step_slot)
  `SAME(u_line_stepper.step_fraction_x)
  `SAME(u_line_stepper.step_fraction_y)
  `SAME(u_word_cache.allocated)
  `SAME(u_word_cache.filled)
  `SAME(u_word_cache.busy_entry)
  `SAME(u_word_cache.tag)
  `SAME(u_word_cache.last_user)
  `SAME(u_word_cache.data)
  `SAME(u_word_cache.retire_index)
  `SAME(u_resampler.valid_1)
  `SAME(u_resampler.valid_2)
  `SAME(u_resampler.sample_valid)
  `SAME(u_resampler.in_tile_1)
  `SAME(u_resampler.index_1)
  `SAME(u_resampler.last_1)
  `SAME(u_resampler.pixels_1)
  `SAME(u_resampler.fraction_x_1)
  `SAME(u_resampler.fraction_y_1)
  `SAME(u_resampler.in_tile_2)
  `SAME(u_resampler.index_2)
  `SAME(u_resampler.last_2)
  `SAME(u_resampler.top_2)
  `SAME(u_resampler.bottom_2)
  `SAME(u_resampler.fraction_y_2)
  `SAME(u_resampler.sample_in_tile)
  `SAME(u_resampler.sample_index)
  `SAME(u_resampler.sample_last)
  `SAME(u_resampler.sample_value)

`ifdef COVER
  // a word reaches the last grant delay stage under the port rules
  always_comb begin
    cover (!init && gold.delay_valid[4] != 2'b00);
  end
`endif

`ifndef PORTS_ONLY
  // Lemmas on the real copy. A word in flight sits in a request register or a grant delay stage and
  // is bound for one cache entry, {slot, port}.
  logic [1:0][5:0]      flight;
  logic [1:0][5:0][2:0] flight_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      flight[p][0] = gold.port_valid_0[p];
      flight_entry[p][0] = {gold.port_entry_0[p][11:10], 1'(p)};
      flight[p][1] = gold.port_valid_1[p];
      flight_entry[p][1] = {gold.port_entry_1[p][11:10], 1'(p)};
      for (int k = 1; k <= 4; k++) begin
        flight[p][k + 1] = gold.delay_valid[k][p];
        flight_entry[p][k + 1] = {gold.delay_slot[k][p], 1'(p)};
      end
    end
  end

  // queue occupancy and the index distance of each entry's last user
  logic [2:0]      queued;
  logic [7:0][7:0] distance;

  always_comb begin
    queued = 3'(gold.queue_valid[0]) + 3'(gold.queue_valid[1]) + 3'(gold.queue_valid[2])
             + 3'(gold.queue_valid[3]);
    for (int e = 0; e < 8; e++) begin
      distance[e] = gold.u_word_cache.last_user[e] - gold.u_word_cache.retire_index;
    end
  end

  // entry e holds a word that queue entry i reads in pixel select
  function automatic logic reads(input logic [23:0] entry, input logic [2:0] e);
    logic [1:0] row;
    logic [1:0] row_below;
    logic [3:0] column;
    logic       straddle;
    row = entry[13:12];
    row_below = row + 2'd1;
    column = entry[11:8];
    straddle = column[2:0] == 3'd7;
    return entry[14] & (e == {row, column[3]} || e == {row_below, column[3]}
                        || (straddle && (e == {row, !column[3]} || e == {row_below, !column[3]})));
  endfunction

  // the stepper's sample needs entry e for the word that the entry's tag names
  logic [7:0] owned;

  always_comb begin
    owned = '0;
    for (int q = 0; q < 4; q++) begin
      if (gold.u_word_cache.needed[q]
          && gold.u_word_cache.tag[gold.u_word_cache.word_slot[q]] == gold.u_word_cache.word_tag[q]) begin
        owned[gold.u_word_cache.word_slot[q]] = 1'b1;
      end
    end
  end

  always_comb begin
    if (!init) begin
      // the crossbar model follows the grant delay
      for (int k = 1; k <= 4; k++) begin
        assert (route_valid[k - 1] == gold.delay_valid[k]);
      end

      // request registers and the queue fill from the front
      for (int p = 0; p < 2; p++) begin
        assert (!gold.port_valid_1[p] || gold.port_valid_0[p]);
      end
      for (int i = 0; i < 3; i++) begin
        assert (!gold.queue_valid[i + 1] || gold.queue_valid[i]);
      end

      // the stepper's fields come from one position
      if (gold.step_valid) begin
        assert (gold.u_line_stepper.step_row_below == gold.u_line_stepper.step_row + 7'd1);
        assert (gold.u_line_stepper.step_straddle == (gold.u_line_stepper.step_column[2:0] == 3'd7));
        assert (gold.u_line_stepper.step_word_right
                == gold.u_line_stepper.step_column[6:3] + 4'(gold.u_line_stepper.step_straddle));
        assert (gold.u_line_stepper.step_slot[0]
                == {gold.u_line_stepper.step_row[1:0], gold.u_line_stepper.step_column[3]});
        assert (gold.u_line_stepper.step_slot[1]
                == {gold.u_line_stepper.step_row[1:0], gold.u_line_stepper.step_word_right[0]});
        assert (gold.u_line_stepper.step_slot[2]
                == {gold.u_line_stepper.step_row_below[1:0], gold.u_line_stepper.step_column[3]});
        assert (gold.u_line_stepper.step_slot[3]
                == {gold.u_line_stepper.step_row_below[1:0], gold.u_line_stepper.step_word_right[0]});
        assert (gold.step_index == gold.u_word_cache.retire_index + 8'(queued));
      end

      // queued samples are numbered on from the count of samples that have left
      for (int i = 0; i < 4; i++) begin
        assert (!gold.queue_valid[i]
                || gold.queue_entry[i][23:16] == gold.u_word_cache.retire_index + 8'(i));
      end

      // a busy entry's last user is queued and reads the entry
      for (int e = 0; e < 8; e++) begin
        if (gold.u_word_cache.busy_entry[e]) begin
          assert (distance[e] < 8'(queued));
          for (int i = 0; i < 4; i++) begin
            assert (distance[e] != 8'(i) || reads(gold.queue_entry[i], 3'(e)));
          end
        end
      end

      // a word in flight is allocated and not filled, alone in its entry, and the entry is busy or
      // owned by the stepper's sample
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 6; i++) begin
          if (flight[p][i]) begin
            assert (gold.u_word_cache.allocated[flight_entry[p][i]]);
            assert (!gold.u_word_cache.filled[flight_entry[p][i]]);
            assert (gold.u_word_cache.busy_entry[flight_entry[p][i]]
                    || (gold.step_valid && owned[flight_entry[p][i]]));
            for (int j = i + 1; j < 6; j++) begin
              assert (!flight[p][j] || flight_entry[p][j] != flight_entry[p][i]);
            end
          end
        end
      end
    end
  end
`endif

endmodule
