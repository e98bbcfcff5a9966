// Read crossbar between the bank output registers and the lanes. The route of each grant comes
// from the arbiter one cycle after the grant and is delayed here to the cycle in which the bank
// output registers hold the word; the chosen word is registered at the lane end.
module bcr_read_xbar
  import bcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [7:0][63:0]            bank_read_data,
  input  logic [LANES-1:0][1:0][2:0]  route_bank,
  input  logic [LANES-1:0][1:0]       route_valid,
  output logic [LANES-1:0][1:0][63:0] fetch_data,
  output logic [LANES-1:0][1:0]       fetch_data_valid
);

  logic [LANES-1:0][1:0][2:0] route_bank_2;
  logic [LANES-1:0][1:0][1:0] route_bank_3;
  logic [LANES-1:0][1:0]      route_valid_2;
  logic [LANES-1:0][1:0]      route_valid_3;

  // route delay to the bank output cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid_2 <= '0;
      route_valid_3 <= '0;
    end else begin
      route_valid_2 <= route_valid;
      route_valid_3 <= route_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    route_bank_2 <= route_bank;
    for (int j = 0; j < LANES; j++) begin
      for (int p = 0; p < 2; p++) begin
        route_bank_3[j][p] <= route_bank_2[j][p][2:1];
      end
    end
  end

  // port p reads only the banks of word parity p
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_data_valid <= '0;
    end else begin
      fetch_data_valid <= route_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      for (int p = 0; p < 2; p++) begin
        fetch_data[j][p] <= bank_read_data[{route_bank_3[j][p], 1'(p)}];
      end
    end
  end

endmodule
