// Four-state reset test: no control output of bcr_engine is unknown once each reset has taken hold
`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_SETTLE_CYCLES = 6;
  localparam int BUS_SETTLE_CYCLES = 2;
  localparam int IDLE_CYCLES = 300;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ID = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h0BC2_0001;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hrdata;
  logic tile_ready;
  logic res_valid;
  logic res_first;
  logic res_last;
  logic [63:0] res_data;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [7:0] scan_out;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  bcr_engine u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .tile_valid(1'b0),
    .tile_ready(tile_ready),
    .tile_first(1'b0),
    .tile_data (64'b0),
    .tile_angle(10'b0),
    .tile_pitch(8'b0),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_first (res_first),
    .res_last  (res_last),
    .res_data  (res_data),
    .hsel      (hsel),
    .hwrite    (1'b0),
    .hready    (hreadyout),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (32'b0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'b0),
    .scan_out  (scan_out)
  );

  // Output checks, each on its own clock from a few cycles after its reset was first asserted
  bit core_checking = 1'b0;
  bit bus_checking = 1'b0;
  int core_checks = 0;
  int bus_checks = 0;
  int unknowns = 0;
  int unknown_cycles [string];

  // the first unknown cycle of each output, and a count of them at the end
  task automatic report_unknown(string name, string value);
    if (!unknown_cycles.exists(name)) begin
      $display("xprop: %s is %s at %0t ps", name, value, $time);
      unknown_cycles[name] = 0;
    end
    unknown_cycles[name]++;
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(tile_ready)) report_unknown("tile_ready", $sformatf("%b", tile_ready));
      if ($isunknown(res_valid)) report_unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_first)) report_unknown("res_first", $sformatf("%b", res_first));
      if ($isunknown(res_last)) report_unknown("res_last", $sformatf("%b", res_last));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_checks++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) report_unknown("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
    end
  end

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  logic [31:0] read_data;
  int failures = 0;

  initial begin
    // Both resets from the start, while every register is unknown
    fork
      begin
        repeat (CORE_SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (BUS_SETTLE_CYCLES) @(posedge hclk);
        bus_checking = 1'b1;
      end
    join
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge hclk);
    hresetn = 1'b1;

    repeat (IDLE_CYCLES) @(posedge hclk);
    read_register(ADDRESS_ID, read_data);
    if (read_data !== ID_VALUE) begin
      $display("xprop: ID reads %h", read_data);
      failures++;
    end
    read_register(ADDRESS_STATUS, read_data);
    if ($isunknown(read_data)) begin
      $display("xprop: STATUS reads %b", read_data);
      failures++;
    end

    // Each reset again on its own, the other domain running
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge hclk);

    foreach (unknown_cycles[name]) begin
      $display("xprop: %s unknown in %0d cycles", name, unknown_cycles[name]);
    end
    $display("xprop: %0d core and %0d bus cycles checked, %0d unknown outputs, %0d wrong reads",
             core_checks, bus_checks, unknowns, failures);
    if (unknowns != 0 || failures != 0 || core_checks == 0 || bus_checks == 0) begin
      $fatal(1, "xprop failed");
    end
    $display("xprop passed");
    $finish;
  end

endmodule
