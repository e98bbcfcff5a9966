// Scan bypass of a synchronized reset, built from kit cells so that scan_mode = 0 blocks the
// test reset inside one cell. Synthesis keeps the cells as they stand: an inferred mux came out
// with a consensus term that left rst_n a path to every core register in function mode.
module bcr_reset_bypass (
  input  logic scan_mode,
  input  logic test_reset,
  input  logic func_reset,
  output logic reset
);

  logic scan_mode_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_scan_mode_n (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_select (
    .A1(scan_mode),
    .A2(test_reset),
    .B1(scan_mode_n),
    .B2(func_reset),
    .Y (reset)
  );

endmodule
