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
  assign rst_early = scan_mode ? ~rst_n : reset_sync;
  assign rst = scan_mode ? ~rst_n : reset_delay;

endmodule
