// Unit testbench of the gated SRAM wrappers bcr_sram_256x64 and bcr_sram_256x32. The gate enable and
// ce_in carry the same signal, so a wrapper whose gate enable is tied to 1, or whose ce_in is tied to 1,
// still returns the right data and changes no output of the block. Only the number of clock pulses
// that reach the macro, and of its accesses, tells such a wrapper apart, so the bench counts both and compares
// them with the enabled cycles, besides checking the read data against a reference memory.
module sram_gate_check #(
  parameter int    WIDTH  = 64,
  parameter string NAME   = "256x64",
  parameter int    CYCLES = 30000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic             test_enable = 1'b0;
  logic             enable      = 1'b0;
  logic             write       = 1'b0;
  logic [7:0]       address     = '0;
  logic [WIDTH-1:0] write_data  = '0;
  logic [WIDTH-1:0] read_data;

  if (WIDTH == 64) begin : g_wrapper
    bcr_sram_256x64 u_wrapper (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end else begin : g_wrapper
    bcr_sram_256x32 u_wrapper (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end

  // the macro's own pins
  logic ram_clk;
  logic ram_ce;

  assign ram_clk = g_wrapper.u_wrapper.u_ram.clk;
  assign ram_ce  = g_wrapper.u_wrapper.u_ram.ce_in;

  // counts, indexed by test_enable
  logic counting = 1'b1;
  int   cycles [2];
  int   enabled [2];
  int   pulses [2];
  int   accesses;
  int   held_writes;
  int   bursts;
  int   checked_cycles;

  // reference memory and the read data it expects
  logic [WIDTH-1:0] reference [256];
  logic [WIDTH-1:0] expected_read;
  logic             read_known = 1'b0;

  initial begin
    errors = 0;
    done   = 1'b0;
  end

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom});
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // expected side
  always @(posedge clk) begin
    if (counting) begin
      cycles[test_enable]++;
      if (!enable && write && test_enable) begin
        held_writes++;
      end
      if (enable) begin
        enabled[test_enable]++;
        expected_read = reference[address];
        read_known = 1'b1;
        if (write) begin
          reference[address] = write_data;
        end
      end
    end
  end

  // macro side
  always @(posedge ram_clk) begin
    if (counting) begin
      pulses[test_enable]++;
      if (ram_ce) begin
        accesses++;
      end
    end
  end

  // read data, checked in every cycle because it must hold between accesses
  always @(negedge clk) begin
    if (counting && read_known) begin
      checked_cycles++;
      if (read_data !== expected_read) begin
        errors++;
        if (errors <= 10) begin
          $display("sram gate %s: read data %h, expected %h", NAME, read_data, expected_read);
        end
      end
    end
  end

  // One cycle of traffic. The inputs change 100 ps after the edge, like a register's outputs. Set at
  // the edge itself from this process, Verilator updates them before the gated clock's edge reaches
  // the macro, which then samples the next cycle's inputs.
  task automatic drive(bit next_test_enable, bit next_enable, bit next_write, logic [7:0] next_address);
    @(posedge clk);
    #0.1;
    test_enable = next_test_enable;
    enable      = next_enable;
    write       = next_write;
    address     = next_address;
    write_data  = random_word();
  endtask

  // a stretch of traffic at the workload's rate, about 12% of cycles enabled
  task automatic traffic(bit next_test_enable, int length, int write_percent);
    for (int i = 0; i < length; i++) begin
      automatic bit next_enable = chance(12);
      drive(next_test_enable, next_enable, chance(write_percent), 8'($urandom));
    end
  endtask

  // back-to-back accesses at consecutive addresses, all reads or all writes
  task automatic burst(bit next_write, int length);
    automatic logic [7:0] start = 8'($urandom);
    for (int i = 0; i < length; i++) begin
      drive(1'b0, 1'b1, next_write, start + 8'(i));
    end
    bursts++;
  endtask

  function automatic int total(int counts [2]);
    return counts[0] + counts[1];
  endfunction

  task automatic compare(string what, int counted, int expected, string meaning);
    $display("sram gate %s: %s %0d, %s %0d", NAME, what, counted, meaning, expected);
    if (counted != expected) begin
      errors++;
      $display("sram gate %s: %s differ: %0d counted, %0d expected", NAME, what, counted, expected);
    end
  endtask

  initial begin
    // fill every word
    for (int a = 0; a < 256; a++) begin
      drive(1'b0, 1'b1, 1'b1, 8'(a));
    end

    // random traffic, bursts and scan shift
    while (total(cycles) < CYCLES) begin
      automatic int kind = $urandom_range(99);
      if (kind < 55) begin
        traffic(1'b0, $urandom_range(100, 600), 30);
      end else if (kind < 85) begin
        burst(chance(40), $urandom_range(4, 32));
      end else begin
        traffic(1'b1, $urandom_range(50, 300), 50);
      end
    end
    drive(1'b0, 1'b0, 1'b0, 8'd0);
    drive(1'b0, 1'b0, 1'b0, 8'd0);
    @(negedge clk);
    counting = 1'b0;

    $display("sram gate %s: %0d cycles, %0d bursts, %0d shift cycles with enable 0 and write 1, read data checked in %0d cycles",
             NAME, total(cycles), bursts, held_writes, checked_cycles);
    compare("clock pulses with test_enable 0", pulses[0], enabled[0], "enabled cycles");
    compare("clock pulses with test_enable 1", pulses[1], cycles[1], "cycles");
    compare("accesses", accesses, total(enabled), "enabled cycles");

    // The counts prove nothing without shift stretches and idle writes in them, so their absence fails.
    if (cycles[1] == 0 || held_writes == 0 || bursts == 0) begin
      errors++;
      $display("sram gate %s: the traffic had no shift, no idle write in shift or no burst", NAME);
    end
    done = 1'b1;
  end

endmodule

module sram_gate_tb;

  logic clk = 1'b0;

  initial forever #0.5 clk = !clk;

  logic wide_done;
  logic narrow_done;
  int   wide_errors;
  int   narrow_errors;

  sram_gate_check #(.WIDTH(64), .NAME("256x64")) u_wide (
    .clk   (clk),
    .done  (wide_done),
    .errors(wide_errors)
  );

  sram_gate_check #(.WIDTH(32), .NAME("256x32")) u_narrow (
    .clk   (clk),
    .done  (narrow_done),
    .errors(narrow_errors)
  );

  initial begin
    wait (wide_done && narrow_done);
    if (wide_errors + narrow_errors != 0) begin
      $fatal(1, "sram gate bench failed: %0d errors in 256x64, %0d in 256x32", wide_errors, narrow_errors);
    end
    $display("sram gate bench passed: 256x64 and 256x32, every count and every read matched");
    $finish;
  end

  // time-out
  initial begin
    #1ms;
    $fatal(1, "sram gate bench failed: time-out");
  end

endmodule
