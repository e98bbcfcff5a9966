// Shift test of the stitched scan chains
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam int MAX_PRINTED_FAILURES = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bcr_engine u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .tile_valid(1'b0),
    .tile_ready(),
    .tile_first(1'b0),
    .tile_data (64'b0),
    .tile_angle(10'b0),
    .tile_pitch(8'b0),
    .res_valid (),
    .res_ready (1'b0),
    .res_first (),
    .res_last  (),
    .res_data  (),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (12'b0),
    .htrans    (2'b0),
    .hsize     (3'b0),
    .hwdata    (32'b0),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Each chain takes its own length of zeros, then of ones, then of random bits, then zeros again
  bit random_bits [CHAINS][];

  function automatic bit stream_bit(int chain, int position);
    automatic int length = CHAIN_LENGTH[chain];
    if (position < length) begin
      return 1'b0;
    end
    if (position < 2 * length) begin
      return 1'b1;
    end
    if (position < 3 * length) begin
      return random_bits[chain][position - 2 * length];
    end
    return 1'b0;
  endfunction

  int longest;
  int cycles;
  int checked [CHAINS];
  int failures [CHAINS];
  int total_failures;
  int seed;

  initial begin
    seed = SEED;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_bits[chain] = new[CHAIN_LENGTH[chain]];
      for (int k = 0; k < CHAIN_LENGTH[chain]; k++) begin
        random_bits[chain][k] = 1'($random(seed));
      end
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      checked[chain] = 0;
      failures[chain] = 0;
    end
    if (longest == 0) begin
      $fatal(1, "scan shift: no chain to shift");
    end
    cycles = 4 * longest;

    // After n shift clocks a chain of length L shows at scan_out the bit it took at position n - L
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = n - CHAIN_LENGTH[chain];
        if (position >= 0 && position < 3 * CHAIN_LENGTH[chain]) begin
          automatic logic expected = stream_bit(chain, position) ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < MAX_PRINTED_FAILURES) begin
              $display("scan shift: chain %0d after %0d clocks: scan_out %b, expected %b (bit %0d in)",
                       chain, n, scan_out[chain], expected, position);
            end
            failures[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, n);
      end
      #5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
    end

    // Out of scan mode the outputs are held low
    scan_mode = 1'b0;
    #1;
    if (scan_out !== 8'b0) begin
      $display("scan shift: scan_out %b with scan_mode low", scan_out);
      total_failures++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain,
               CHAIN_LENGTH[chain], checked[chain], failures[chain]);
      total_failures += failures[chain];
      if (checked[chain] != 3 * CHAIN_LENGTH[chain] || CHAIN_LENGTH[chain] == 0) begin
        $display("scan shift: chain %0d was not fully compared", chain);
        total_failures++;
      end
    end
    if (total_failures != 0) begin
      $fatal(1, "scan shift failed: %0d wrong bits", total_failures);
    end
    $display("scan shift passed: %0d chains, %0d clocks", CHAINS, cycles);
    $finish;
  end

endmodule
