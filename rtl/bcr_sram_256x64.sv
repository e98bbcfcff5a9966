// Tile bank SRAM wrapper. The macro's clock passes a strong integrated clock gate, enabled by the
// wrapper's registered enable, so that the macro is clocked only in the cycles that access it; with
// the enable at 0 the macro sees no edge and holds its read data, as it does with ce_in at 0. The
// test enable opens the gate in scan shift, like every other gate of the block. ICGx4 keeps the
// macro's clock transition within the range its Liberty characterizes at the slow corner.
module bcr_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  ICGx4_ASAP7_75t_L u_clock_gate (
    .GCLK(ram_clk),
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
