// One four-phase handshake with held data between two clocks. The source loads the held data and
// raises the request only when the previous handshake has fully ended, and the destination takes
// the data on the synchronized request's rising edge. Only the request is reset. A reset of the
// source can cut a request short, so after it the source waits SETTLE_CYCLES before loading new
// data, by which time the cut request has passed the destination and its acknowledge has returned.
// The acknowledge follows the synchronized request in every cycle, so a destination reset never
// cuts a handshake.
module bcr_cdc_channel #(
  parameter int WIDTH = 8,
  parameter int SETTLE_CYCLES = 8
) (
  // source
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             send,
  input  logic [WIDTH-1:0] source_data,
  output logic             sent,
  output logic             busy,

  // destination
  input  logic             destination_clk,
  output logic [WIDTH-1:0] destination_data,
  output logic             captured
);

  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);

  logic [WIDTH-1:0]    held_data;
  logic                request;
  logic                acknowledge_sync;
  logic [SETTLE_W-1:0] settle;
  logic                request_sync;
  logic                acknowledge;

  // source
  assign sent = send & !request & !acknowledge_sync & (settle == '0);
  assign busy = request | acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
      settle <= SETTLE_W'(SETTLE_CYCLES);
    end else begin
      if (settle != '0) begin
        settle <= settle - SETTLE_W'(1);
      end
      if (sent) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (sent) begin
      held_data <= source_data;
    end
  end

  bcr_sync u_sync_acknowledge (
    .clk     (source_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // destination
  bcr_sync u_sync_request (
    .clk     (destination_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  always_ff @(posedge destination_clk) begin
    acknowledge <= request_sync;
    captured <= request_sync & !acknowledge;
  end

  always_ff @(posedge destination_clk) begin
    if (request_sync & !acknowledge) begin
      destination_data <= held_data;
    end
  end

endmodule
