// Edge locator of one lane.
// We differentiate the in-tile samples of a line, keep the local maxima of a rising derivative and the
// local minima of a falling one that reach the adaptive threshold, and place each to a sixteenth of a
// pixel by a parabola through the three derivative values around it. Of the candidates between two
// polarity changes only the strongest becomes an edge. Every step also carries the record credit that
// the edge writer's budget earns at it. The pipeline advances one stage a cycle and never stalls.
module bcr_edge_locator
  import bcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  edge_threshold_min,
  input  logic        line_start,
  input  logic        sample_valid,
  input  logic        sample_in_tile,
  input  logic [7:0]  sample_value,
  input  logic        sample_last,
  output logic        edge_valid,
  output logic [11:0] edge_position,
  output logic        edge_rising,
  output logic        edge_credit,
  output logic        run_end,
  output logic        run_empty,
  output logic [11:0] run_end_position
);

  // Step detection
  logic       in_run;
  logic       run_seen;
  logic       last_seen;
  logic       last_in_tile;
  logic [7:0] previous_value;
  logic [7:0] step_count;

  logic run_begin;
  logic real_step;
  logic end_step;
  logic end_empty;

  assign run_begin = sample_valid & sample_in_tile & ~in_run & ~run_seen;
  assign real_step = sample_valid & sample_in_tile & in_run;
  assign end_empty = sample_valid & sample_last & ~sample_in_tile & ~run_seen;
  assign end_step = (in_run & sample_valid & ~sample_in_tile) | last_in_tile | end_empty;

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      in_run <= 1'b0;
      run_seen <= 1'b0;
      last_seen <= 1'b0;
      last_in_tile <= 1'b0;
    end else begin
      if (run_begin) begin
        in_run <= 1'b1;
        run_seen <= 1'b1;
      end else if (end_step) begin
        in_run <= 1'b0;
      end
      if (sample_valid && sample_last) begin
        last_seen <= 1'b1;
      end
      last_in_tile <= sample_valid & sample_in_tile & sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (run_begin || real_step) begin
      previous_value <= sample_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sample_valid && sample_in_tile && run_seen && !in_run))
        else $error("edge locator: in-tile samples of a line are not contiguous");
    end
  end

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      step_count <= 8'd0;
    end else if (real_step) begin
      step_count <= step_count + 8'd1;
    end
  end

  // Derivative: the virtual step at the end of the run has a derivative of 0
  logic signed [8:0] rise;
  logic [7:0]        fall;

  assign rise = $signed({1'b0, sample_value}) - $signed({1'b0, previous_value});
  assign fall = previous_value - sample_value;

  logic              s1_valid;
  logic              s1_end;
  logic              s1_empty;
  logic signed [8:0] s1_derivative;
  logic [7:0]        s1_magnitude;
  logic [7:0]        s1_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= real_step | end_step;
    end
  end

  always_ff @(posedge clk) begin
    s1_end <= end_step;
    s1_empty <= end_empty;
    s1_index <= step_count + 8'd1;
    if (real_step) begin
      s1_derivative <= rise;
      s1_magnitude <= rise[8] ? fall : rise[7:0];
    end else begin
      s1_derivative <= 9'sd0;
      s1_magnitude <= 8'd0;
    end
  end

  // Peak shape: the derivative history starts at 0 for every line
  logic signed [8:0] history_before;
  logic signed [8:0] history_centre;
  logic [7:0]        magnitude_centre;

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      history_before <= 9'sd0;
      history_centre <= 9'sd0;
      magnitude_centre <= 8'd0;
    end else if (s1_valid) begin
      history_before <= history_centre;
      history_centre <= s1_derivative;
      magnitude_centre <= s1_magnitude;
    end
  end

  // A rising candidate is a local maximum of the signed derivative, a falling one a local minimum, so a
  // narrow element keeps both its edges next to a larger edge of the other polarity
  logic rising_peak;
  logic falling_peak;

  assign rising_peak = ~history_centre[8] & (history_centre != 9'sd0) & (history_centre > history_before) & (history_centre >= s1_derivative);
  assign falling_peak = history_centre[8] & (history_centre < history_before) & (history_centre <= s1_derivative);

  // Record credits: two every CREDIT_PERIOD steps, spread by a running remainder
  localparam int CREDIT_PERIOD = (LANES > 4) ? LANES : 4;

  logic [2:0] credit_remainder;
  logic [3:0] credit_sum;
  logic       credit_step;

  assign credit_sum = {1'b0, credit_remainder} + 4'd2;
  assign credit_step = credit_sum >= 4'(CREDIT_PERIOD);

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      credit_remainder <= 3'd0;
    end else if (s1_valid) begin
      credit_remainder <= credit_step ? 3'(credit_sum - 4'(CREDIT_PERIOD)) : credit_sum[2:0];
    end
  end

  logic              s2_valid;
  logic              s2_shape;
  logic              s2_credit;
  logic              s2_end;
  logic              s2_empty;
  logic signed [8:0] s2_before;
  logic signed [8:0] s2_centre;
  logic signed [8:0] s2_after;
  logic [7:0]        s2_amplitude;
  logic [7:0]        s2_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_shape <= rising_peak | falling_peak;
    s2_credit <= credit_step;
    s2_end <= s1_end;
    s2_empty <= s1_empty;
    s2_before <= history_before;
    s2_centre <= history_centre;
    s2_after <= s1_derivative;
    s2_amplitude <= magnitude_centre;
    s2_index <= s1_index;
  end

  // Adaptive threshold: the envelope follows the accepted peaks and decays by 1/16 a step
  logic [7:0] envelope;
  logic [7:0] envelope_decayed;
  logic       candidate;

  assign envelope_decayed = envelope - {4'd0, envelope[7:4]};
  assign candidate = s2_shape & (s2_amplitude >= edge_threshold_min) & (s2_amplitude >= {2'd0, envelope[7:2]});

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      envelope <= 8'd0;
    end else if (s2_valid) begin
      if (candidate && s2_amplitude > envelope_decayed) begin
        envelope <= s2_amplitude;
      end else begin
        envelope <= envelope_decayed;
      end
    end
  end

  // Sub-pixel offset: numerator and denominator of the parabola's vertex
  logic        s3_valid;
  logic        s3_candidate;
  logic        s3_credit;
  logic        s3_end;
  logic        s3_empty;
  logic        s3_rising;
  logic        s3_negative;
  logic [8:0]  s3_numerator;
  logic [9:0]  s3_denominator;
  logic [7:0]  s3_amplitude;
  logic [7:0]  s3_index;

  // Each difference is used only where it is positive, so it is computed modulo its width
  logic signed [9:0] slope_up;
  logic [8:0]        slope_down;
  logic [9:0]        curvature;
  logic [9:0]        curvature_negated;

  assign slope_up = 10'(s2_after) - 10'(s2_before);
  assign slope_down = 9'(s2_before) - 9'(s2_after);
  assign curvature = 10'(s2_centre) + 10'(s2_centre) - 10'(s2_before) - 10'(s2_after);
  assign curvature_negated = 10'(s2_before) + 10'(s2_after) - 10'(s2_centre) - 10'(s2_centre);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_candidate <= candidate;
    s3_credit <= s2_credit;
    s3_end <= s2_end;
    s3_empty <= s2_empty;
    s3_rising <= ~s2_centre[8];
    s3_negative <= slope_up[9] ^ s2_centre[8];
    s3_numerator <= slope_up[9] ? slope_down : slope_up[8:0];
    s3_denominator <= s2_centre[8] ? curvature_negated : curvature;
    s3_amplitude <= s2_amplitude;
    s3_index <= s2_index;
  end

  // Dividend of the rounded quotient floor((16 |n| + d) / 2d)
  logic        s4_valid;
  logic        s4_candidate;
  logic        s4_credit;
  logic        s4_end;
  logic        s4_empty;
  logic        s4_rising;
  logic        s4_negative;
  logic [13:0] s4_remainder;
  logic [9:0]  s4_divisor;
  logic [7:0]  s4_amplitude;
  logic [7:0]  s4_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_candidate <= s3_candidate;
    s4_credit <= s3_credit;
    s4_end <= s3_end;
    s4_empty <= s3_empty;
    s4_rising <= s3_rising;
    s4_negative <= s3_negative;
    s4_remainder <= {1'b0, s3_numerator, 4'd0} + {4'd0, s3_denominator};
    s4_divisor <= s3_denominator;
    s4_amplitude <= s3_amplitude;
    s4_index <= s3_index;
  end

  // Restoring division, one quotient bit a stage; the quotient never exceeds 8
  for (genvar k = 0; k < 4; k++) begin : g_division
    logic        input_valid;
    logic        input_candidate;
    logic        input_credit;
    logic        input_end;
    logic        input_empty;
    logic        input_rising;
    logic        input_negative;
    logic [13:0] input_remainder;
    logic [9:0]  input_divisor;
    logic [7:0]  input_amplitude;
    logic [7:0]  input_index;
    logic [14:0] trial;

    logic        stage_valid;
    logic        stage_candidate;
    logic        stage_credit;
    logic        stage_end;
    logic        stage_empty;
    logic        stage_rising;
    logic        stage_negative;
    logic [k:0]  stage_quotient;
    logic [7:0]  stage_amplitude;
    logic [7:0]  stage_index;

    if (k == 0) begin : g_first
      assign input_valid = s4_valid;
      assign input_candidate = s4_candidate;
      assign input_credit = s4_credit;
      assign input_end = s4_end;
      assign input_empty = s4_empty;
      assign input_rising = s4_rising;
      assign input_negative = s4_negative;
      assign input_remainder = s4_remainder;
      assign input_divisor = s4_divisor;
      assign input_amplitude = s4_amplitude;
      assign input_index = s4_index;

      always_ff @(posedge clk) begin
        stage_quotient <= ~trial[14];
      end
    end else begin : g_next
      assign input_valid = g_division[k-1].stage_valid;
      assign input_candidate = g_division[k-1].stage_candidate;
      assign input_credit = g_division[k-1].stage_credit;
      assign input_end = g_division[k-1].stage_end;
      assign input_empty = g_division[k-1].stage_empty;
      assign input_rising = g_division[k-1].stage_rising;
      assign input_negative = g_division[k-1].stage_negative;
      assign input_remainder = g_division[k-1].g_carry.stage_remainder;
      assign input_divisor = g_division[k-1].g_carry.stage_divisor;
      assign input_amplitude = g_division[k-1].stage_amplitude;
      assign input_index = g_division[k-1].stage_index;

      always_ff @(posedge clk) begin
        stage_quotient <= {g_division[k-1].stage_quotient, ~trial[14]};
      end
    end

    // 2d shifted to the quotient bit 3-k
    assign trial = {1'b0, input_remainder} - (15'(input_divisor) << (4 - k));

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= input_valid;
      end
    end

    always_ff @(posedge clk) begin
      stage_candidate <= input_candidate;
      stage_credit <= input_credit;
      stage_end <= input_end;
      stage_empty <= input_empty;
      stage_rising <= input_rising;
      stage_negative <= input_negative;
      stage_amplitude <= input_amplitude;
      stage_index <= input_index;
    end

    // The last stage needs no remainder
    if (k < 3) begin : g_carry
      logic [13:0] stage_remainder;
      logic [9:0]  stage_divisor;

      always_ff @(posedge clk) begin
        stage_remainder <= trial[14] ? input_remainder : trial[13:0];
        stage_divisor <= input_divisor;
      end
    end
  end

  // Position: peak at derivative index j-1, which lies half a sample before sample j-1
  logic        s9_valid;
  logic        s9_candidate;
  logic        s9_credit;
  logic        s9_end;
  logic        s9_empty;
  logic        s9_rising;
  logic [7:0]  s9_amplitude;
  logic [11:0] s9_position;
  logic [7:0]  s9_last_sample;

  logic signed [6:0] offset;

  assign offset = g_division[3].stage_negative ? (-7'sd24 - 7'(g_division[3].stage_quotient)) : (7'(g_division[3].stage_quotient) - 7'sd24);

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= g_division[3].stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    s9_candidate <= g_division[3].stage_candidate;
    s9_credit <= g_division[3].stage_credit;
    s9_end <= g_division[3].stage_end;
    s9_empty <= g_division[3].stage_empty;
    s9_rising <= g_division[3].stage_rising;
    s9_amplitude <= g_division[3].stage_amplitude;
    s9_position <= {g_division[3].stage_index, 4'd0} + 12'(offset);
    s9_last_sample <= g_division[3].stage_index - 8'd1;
  end

  // Polarity rule: a pending edge is replaced by a stronger candidate of its polarity and committed by
  // the first candidate of the other polarity. At the end of the run the pending edge is committed two
  // cycles later and the run end two cycles after that, so the quantizer never gets two events in
  // adjacent cycles.
  logic        pending_valid;
  logic        pending_rising;
  logic [7:0]  pending_amplitude;
  logic [11:0] pending_position;
  logic [2:0]  flush_step;
  logic        flush_empty;
  logic [7:0]  flush_last_sample;

  logic [7:0]  run_last_sample;
  logic take_candidate;
  logic commit_candidate;
  logic commit_flush;
  logic finish;

  assign take_candidate = s9_valid & s9_candidate & (~pending_valid | (pending_rising != s9_rising) | (s9_amplitude > pending_amplitude));
  assign commit_candidate = s9_valid & s9_candidate & pending_valid & (pending_rising != s9_rising);
  assign commit_flush = (flush_step == 3'd2) & pending_valid;
  assign finish = (flush_step == 3'd4) & last_seen;

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      pending_valid <= 1'b0;
      flush_step <= 3'd0;
    end else begin
      if (take_candidate) begin
        pending_valid <= 1'b1;
      end else if (commit_flush) begin
        pending_valid <= 1'b0;
      end
      if (s9_valid && s9_end) begin
        flush_step <= 3'd1;
      end else if (flush_step != 3'd0 && flush_step != 3'd4) begin
        flush_step <= flush_step + 3'd1;
      end else if (finish) begin
        flush_step <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_candidate) begin
      pending_rising <= s9_rising;
      pending_amplitude <= s9_amplitude;
      pending_position <= s9_position;
    end
    if (s9_valid && s9_end) begin
      flush_empty <= s9_empty;
      flush_last_sample <= s9_last_sample;
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      edge_valid <= 1'b0;
      edge_credit <= 1'b0;
      run_end <= 1'b0;
    end else begin
      edge_valid <= commit_candidate | commit_flush;
      edge_credit <= s9_valid & s9_credit;
      run_end <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_candidate || commit_flush) begin
      edge_position <= pending_position;
      edge_rising <= pending_rising;
    end
    if (finish) begin
      run_empty <= flush_empty;
      run_last_sample <= flush_last_sample;
    end
  end

  assign run_end_position = {run_last_sample, 4'd0};

endmodule
