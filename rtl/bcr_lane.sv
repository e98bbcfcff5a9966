// Scanline lane: the fetch path steps along the line and delivers one interpolated sample at a time,
// and the edge path turns the samples into element records and writes them into the lane's region of
// the current edge list. The whole lane runs on a gated clock, which lane_active keeps running from
// line_start until the cycle of line_done.
module bcr_lane
  import bcr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [7:0]         edge_threshold_min,

  // sequencer
  input  logic               line_start,
  input  logic signed [19:0] line_start_x,
  input  logic signed [19:0] line_start_y,
  input  logic signed [11:0] line_step_x,
  input  logic signed [11:0] line_step_y,
  input  logic               line_list,
  output logic               line_done,
  output logic [7:0]         line_records,
  output logic               line_overflow,
  output logic               lane_reading,

  // bank arbiter and read crossbar
  output logic [1:0]         fetch_request,
  output logic [1:0][2:0]    fetch_bank,
  output logic [1:0][7:0]    fetch_address,
  input  logic [1:0]         fetch_grant,
  input  logic [1:0][63:0]   fetch_data,
  input  logic [1:0]         fetch_data_valid,

  // edge store
  output logic               edge_write_valid,
  output logic [7:0]         edge_write_address,
  output logic [31:0]        edge_write_data,
  output logic               edge_write_list,

  // clock gate
  output logic               lane_active
);

  // Fetch path
  logic       sample_valid;
  logic       sample_in_tile;
  logic [7:0] sample_value;
  logic       sample_last;
  logic       fetch_busy;

  // The locator counts in-tile samples itself, so sample_index is left open
  bcr_lane_fetch u_fetch (
    .clk              (clk),
    .rst              (rst),
    .line_start       (line_start),
    .line_start_x     (line_start_x),
    .line_start_y     (line_start_y),
    .line_step_x      (line_step_x),
    .line_step_y      (line_step_y),
    .fetch_request    (fetch_request),
    .fetch_bank       (fetch_bank),
    .fetch_address    (fetch_address),
    .fetch_grant      (fetch_grant),
    .fetch_data       (fetch_data),
    .fetch_data_valid (fetch_data_valid),
    .sample_valid     (sample_valid),
    .sample_in_tile   (sample_in_tile),
    .sample_value     (sample_value),
    .sample_index     (),
    .sample_last      (sample_last),
    .lane_reading     (lane_reading),
    .fetch_busy       (fetch_busy)
  );

  // Edge path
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
    .clk                (clk),
    .rst                (rst),
    .edge_threshold_min (edge_threshold_min),
    .line_start         (line_start),
    .sample_valid       (sample_valid),
    .sample_in_tile     (sample_in_tile),
    .sample_value       (sample_value),
    .sample_last        (sample_last),
    .edge_valid         (edge_valid),
    .edge_position      (edge_position),
    .edge_rising        (edge_rising),
    .edge_credit        (edge_credit),
    .run_end            (run_end),
    .run_empty          (run_empty),
    .run_end_position   (run_end_position)
  );

  bcr_width_quantizer u_quantizer (
    .clk              (clk),
    .rst              (rst),
    .line_start       (line_start),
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

  bcr_edge_writer #(.LANE(LANE)) u_writer (
    .clk                (clk),
    .rst                (rst),
    .line_start         (line_start),
    .line_list          (line_list),
    .record_valid       (record_valid),
    .record             (record),
    .record_line_end    (record_line_end),
    .record_credit      (record_credit),
    .edge_write_valid   (edge_write_valid),
    .edge_write_address (edge_write_address),
    .edge_write_data    (edge_write_data),
    .edge_write_list    (edge_write_list),
    .line_done          (line_done),
    .line_records       (line_records),
    .line_overflow      (line_overflow)
  );

  // Clock gate enable. line_start and rst enter without a register, so the gated clock runs in the cycle
  // they arrive. line_busy covers the line up to and including the line_done cycle, and fetch_busy any
  // fetch still in flight.
  logic line_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_busy <= 1'b0;
    end else if (line_start) begin
      line_busy <= 1'b1;
    end else if (line_done) begin
      line_busy <= 1'b0;
    end
  end

  assign lane_active = rst | line_start | line_busy | fetch_busy;

endmodule
