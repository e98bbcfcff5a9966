// Core reset synchronizer with scan bypass
module bcr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_early,
  output logic rst
);

  logic reset_sync;
  logic reset_delay;

  // assertion and release both pass two flops
  bcr_sync u_sync (
    .clk     (clk),
    .data_in (~rst_n),
    .data_out(reset_sync)
  );

  always_ff @(posedge clk) begin
    reset_delay <= reset_sync;
  end

  // scan drives both resets from the port
  bcr_reset_bypass u_early_bypass (
    .scan_mode (scan_mode),
    .test_reset(~rst_n),
    .func_reset(reset_sync),
    .reset     (rst_early)
  );

  bcr_reset_bypass u_bypass (
    .scan_mode (scan_mode),
    .test_reset(~rst_n),
    .func_reset(reset_delay),
    .reset     (rst)
  );

endmodule
