// Eight tile banks with their enable, address and read data registers placed beside each bank, and
// each bank clocked through its wrapper's clock gate only in the cycles that access it. The
// tile receiver's beat and the arbiter's read grant meet here: the beat is registered once more,
// in one register shared by all banks, so that its data reaches the macros in the same cycle as
// the registered bank address. Reads and writes never meet in one bank, because the sequencer
// lets the receiver write only while no lane reads; the write takes the bank if they do.
module bcr_tile_store (
  input  logic            clk,
  input  logic            scan_en,

  // write port from the tile receiver
  input  logic            store_write,
  input  logic [2:0]      store_bank,
  input  logic [7:0]      store_address,
  input  logic [63:0]     store_data,

  // read port from the bank arbiter
  input  logic [7:0]      bank_read,
  input  logic [7:0][7:0] bank_read_address,

  // registered read data, to the read crossbar
  output logic [7:0][63:0] bank_read_data
);

  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    write_data_q <= store_data;
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        write_hit;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] read_data;

    assign write_hit = store_write & (store_bank == 3'(k));

    // bank control registers
    always_ff @(posedge clk) begin
      enable_q <= write_hit | bank_read[k];
      write_q <= write_hit;
      address_q <= write_hit ? store_address : bank_read_address[k];
    end

    bcr_sram_256x64 u_bank (
      .clk        (clk),
      .test_enable(scan_en),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (write_data_q),
      .read_data  (read_data)
    );

    // bank output register
    always_ff @(posedge clk) begin
      bank_read_data[k] <= read_data;
    end
  end

endmodule
