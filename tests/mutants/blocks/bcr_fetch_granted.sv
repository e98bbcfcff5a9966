// Lane fetch path with its memory ports driven as the bank arbiter and the read crossbar drive them
module bcr_fetch_granted #(
  parameter bit MUTANT = 1'b0,
  parameter bit RULE = 1'b1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               line_start,
  input  logic signed [19:0] line_start_x,
  input  logic signed [19:0] line_start_y,
  input  logic signed [11:0] line_step_x,
  input  logic signed [11:0] line_step_y,
  output logic [1:0]         fetch_request,
  output logic [1:0][2:0]    fetch_bank,
  output logic [1:0][7:0]    fetch_address,
  input  logic [1:0]         grant_offer,
  input  logic [1:0][63:0]   fetch_data,
  input  logic [1:0]         data_offer,
  output logic               sample_valid,
  output logic               sample_in_tile,
  output logic [7:0]         sample_value,
  output logic [7:0]         sample_index,
  output logic               sample_last,
  output logic               lane_reading,
  output logic               fetch_busy
);

  // The arbiter grants only a port that asks, the crossbar brings the word four cycles after its
  // grant, and the sequencer starts a line only while nothing is in flight. RULE = 0 leaves all three
  // free, as a check of the job itself.
  logic            lane_line_start;
  logic [1:0]      fetch_grant;
  logic [3:0][1:0] route_valid;
  logic [1:0]      fetch_data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= '0;
    end else begin
      route_valid <= {route_valid[2:0], fetch_grant};
    end
  end

  assign lane_line_start = RULE ? line_start & !fetch_busy : line_start;
  assign fetch_grant = RULE ? grant_offer & fetch_request : grant_offer;
  assign fetch_data_valid = RULE ? route_valid[3] : data_offer;

  // Only the patched copy has the MUTANT parameter, so the real unit is instantiated without it.
  if (MUTANT) begin : g_fetch
    bcr_lane_fetch #(.MUTANT(1'b1)) u_fetch (
      .clk             (clk),
      .rst             (rst),
      .line_start      (lane_line_start),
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
  end else begin : g_fetch
    bcr_lane_fetch u_fetch (
      .clk             (clk),
      .rst             (rst),
      .line_start      (lane_line_start),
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
  end

endmodule
