// Register file and clock-crossing unit testbench
`timescale 1ns / 1ps

module control_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst = 1'b1;
  logic hresetn = 1'b0;

  always #0.5 clk = !clk;
  // hclk drifts against clk, so the handshake loops below meet every phase between the two
  always #1.265 hclk = !hclk;

  // AHB-Lite master signals
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // core side
  logic        engine_idle = 1'b1;
  logic [79:0] core_counters = '0;
  logic        core_busy = 1'b0;
  logic [81:0] core_status;
  logic [2:0]  core_events = '0;
  logic [14:0] core_config;
  logic        core_configured;
  logic        config_waiting;

  logic [14:0] config_data;
  logic        config_write;
  logic        core_in_reset;
  logic [81:0] status_data;
  logic [2:0]  status_events;

  assign core_status = {core_busy, core_configured, core_counters};

  bcr_ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .config_data  (config_data),
    .config_write (config_write),
    .core_in_reset(core_in_reset),
    .status_data  (status_data),
    .status_events(status_events)
  );

  bcr_cdc u_cdc (
    .hclk           (hclk),
    .hrst           (!hresetn),
    .config_data    (config_data),
    .config_write   (config_write),
    .core_in_reset  (core_in_reset),
    .status_data    (status_data),
    .status_events  (status_events),
    .clk            (clk),
    .rst            (rst),
    .engine_idle    (engine_idle),
    .core_config    (core_config),
    .core_configured(core_configured),
    .config_waiting (config_waiting),
    .core_status    (core_status),
    .core_events    (core_events)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // One transfer, address phase then data phase. Every task starts and ends 0.2 ns after an hclk
  // edge, so the bench never races the flops.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = size;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    #0.2;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
    @(posedge hclk);
    #0.2;
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    check(what, data, expected);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // the core must end up with exactly what the register file reads back
  task automatic check_core_config(input string what);
    logic [31:0] ctrl;
    logic [31:0] threshold;
    logic [31:0] symbology;
    ahb_read(12'h000, ctrl);
    ahb_read(12'h004, threshold);
    ahb_read(12'h008, symbology);
    wait_core(80);
    check({what, ": core configured"}, 32'(core_configured), 32'd1);
    check({what, ": core configuration"}, 32'(core_config), 32'({symbology[5:0], threshold[7:0], ctrl[0]}));
  endtask

  // a mix of two configurations is never captured
  logic [14:0] allowed_old;
  logic [14:0] allowed_new;
  logic [14:0] allowed_reset;
  logic        watch_config = 1'b0;

  always @(posedge clk) begin
    if (watch_config & core_configured & (core_config !== allowed_old) & (core_config !== allowed_new)
        & (core_config !== allowed_reset)) begin
      $display("FAIL core took configuration %h, not %h, %h or %h", core_config, allowed_old, allowed_new,
               allowed_reset);
      errors++;
      watch_config = 1'b0;
    end
  end

  // a status snapshot is never a mix of two: the bench keeps all five counters equal
  logic watch_status = 1'b0;

  always @(posedge hclk) begin
    if (watch_status & ((status_data[15:0] !== status_data[31:16]) | (status_data[15:0] !== status_data[47:32])
        | (status_data[15:0] !== status_data[63:48]) | (status_data[15:0] !== status_data[79:64]))) begin
      $display("FAIL mixed status snapshot %h", status_data[79:0]);
      errors++;
      watch_status = 1'b0;
    end
  end

  initial begin
    logic [31:0] data;
    int offset;

    // both resets
    repeat (4) @(posedge hclk);
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;

    // first transfer after hresetn is served
    ahb_write(12'h004, 32'h0000_0033);
    expect_read("threshold right after hresetn", 12'h004, 32'h33);

    // reset values and read-only registers
    expect_read("CTRL", 12'h000, 32'h1);
    expect_read("SYMBOLOGY_ENABLE", 12'h008, 32'h3F);
    expect_read("ID", 12'h024, 32'h0BC2_0001);
    expect_read("unmapped", 12'h100, 32'h0);
    ahb_write(12'h024, 32'hFFFF_FFFF);
    expect_read("ID after a write", 12'h024, 32'h0BC2_0001);

    // byte and halfword lanes
    ahb_write(12'h009, 32'h0000_AA00, 3'd0);
    expect_read("byte 1 of SYMBOLOGY_ENABLE", 12'h008, 32'h3F);
    ahb_write(12'h008, 32'h0000_0015, 3'd0);
    expect_read("byte 0 of SYMBOLOGY_ENABLE", 12'h008, 32'h15);
    ahb_write(12'h006, 32'h0021_0000, 3'd1);
    expect_read("upper halfword of EDGE_THRESHOLD", 12'h004, 32'h33);
    ahb_write(12'h004, 32'h0000_0021, 3'd1);
    expect_read("lower halfword of EDGE_THRESHOLD", 12'h004, 32'h21);
    check_core_config("after writes");

    // a configuration waits for the engine to be idle
    engine_idle = 1'b0;
    ahb_write(12'h004, 32'h0000_0044);
    wait_core(60);
    check("waiting while busy", 32'(config_waiting), 32'd1);
    check("old configuration kept while busy", 32'(core_config[8:1]), 32'h21);
    engine_idle = 1'b1;
    check_core_config("after the engine went idle");

    // status, counters and interrupts
    core_busy = 1'b1;
    core_counters = {16'h0005, 16'h0004, 16'h0003, 16'h0002, 16'h0001};
    wait_core(80);
    expect_read("TILE_COUNT", 12'h010, 32'h1);
    expect_read("RESULT_COUNT", 12'h014, 32'h2);
    expect_read("ERROR_COUNT", 12'h018, 32'h3);
    expect_read("OVERFLOW_COUNT", 12'h01C, 32'h0005_0004);
    expect_read("STATUS", 12'h00C, 32'h6);
    @(posedge clk);
    #0.1;
    core_events = 3'b101;
    @(posedge clk);
    #0.1;
    core_events = 3'b000;
    wait_core(80);
    expect_read("IRQ_STATUS", 12'h020, 32'h5);
    check("irq disabled", 32'(irq), 32'd0);
    ahb_write(12'h000, 32'h3);
    repeat (2) @(posedge hclk);
    #0.2;
    check("irq enabled", 32'(irq), 32'd1);
    ahb_write(12'h020, 32'h1);
    expect_read("IRQ_STATUS after clear", 12'h020, 32'h4);
    ahb_write(12'h020, 32'h4);
    repeat (2) @(posedge hclk);
    #0.2;
    check("irq after clear", 32'(irq), 32'd0);

    // rst alone: the core re-fetches the configuration, counters read 0 in reset
    ahb_write(12'h008, 32'h0000_0009);
    check_core_config("before rst");
    @(posedge clk);
    #0.1;
    rst = 1'b1;
    core_busy = 1'b0;
    core_counters = '0;
    wait_core(20);
    check("configured in reset", 32'(core_configured), 32'd0);
    expect_read("STATUS in reset", 12'h00C, 32'h1);
    expect_read("TILE_COUNT in reset", 12'h010, 32'h0);
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    check_core_config("after rst alone");
    expect_read("STATUS after rst", 12'h00C, 32'h2);

    // a short rst pulse is not missed
    @(posedge clk);
    #0.1;
    rst = 1'b1;
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    check_core_config("after a one-cycle rst");

    // hresetn alone: registers back to reset values, which the core then runs
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    expect_read("CTRL after hresetn", 12'h000, 32'h1);
    check_core_config("after hresetn alone");

    // hresetn at every cycle of a configuration handshake
    for (int trial = 0; trial < 64; trial++) begin
      offset = trial % 16;
      ahb_write(12'h004, 32'h0000_0055);
      check_core_config("before the cut handshake");
      allowed_old = core_config;
      allowed_new = {core_config[14:9], 8'h66, core_config[0]};
      allowed_reset = {6'h3F, 8'h10, 1'b1};
      watch_config = 1'b1;
      ahb_write(12'h004, 32'h0000_0066);
      repeat (offset) @(posedge hclk);
      #0.2;
      hresetn = 1'b0;
      @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
      check_core_config($sformatf("after hresetn at offset %0d", offset));
      watch_config = 1'b0;
    end

    // rst at every cycle of a configuration handshake
    for (int trial = 0; trial < 64; trial++) begin
      offset = trial % 16;
      ahb_write(12'h004, 32'(8'h70 + offset));
      repeat (offset) @(posedge clk);
      #0.1;
      rst = 1'b1;
      @(posedge clk);
      #0.1;
      rst = 1'b0;
      check_core_config($sformatf("after rst at offset %0d", offset));
    end

    // rst at every cycle of a status handshake, with the counters cleared by it
    watch_status = 1'b1;
    for (int trial = 0; trial < 96; trial++) begin
      offset = trial % 24;
      core_counters = {5{16'(trial + 1)}};
      repeat (offset) @(posedge clk);
      #0.1;
      rst = 1'b1;
      core_counters = '0;
      repeat (2) @(posedge clk);
      #0.1;
      rst = 1'b0;
      wait_core(60);
    end
    watch_status = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
