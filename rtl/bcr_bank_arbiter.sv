// Grants each of the eight tile banks to the lanes in the cycle they ask. Port p of every lane
// asks only the banks whose index has bit 0 equal to p (words of parity p), so each bank chooses
// among one request per lane.
// The lane after the last winner has the first choice, and every lane asking the bank for the
// winner's address is granted with it and shares the read. A refused lane keeps its request and
// asks again in the next cycle. The grant loop (lane request flops, this choice, the bank address
// flops and the lane's retry) is the tightest path of the block: keep it flat.
module bcr_bank_arbiter
  import bcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // lane requests
  input  logic [LANES-1:0][1:0]       fetch_request,
  input  logic [LANES-1:0][1:0][2:0]  fetch_bank,
  input  logic [LANES-1:0][1:0][7:0]  fetch_address,
  output logic [LANES-1:0][1:0]       fetch_grant,

  // bank reads, registered beside the banks
  output logic [7:0]                  bank_read,
  output logic [7:0][7:0]             bank_read_address,

  // grants of the previous cycle, to the read crossbar
  output logic [LANES-1:0][1:0][2:0]  route_bank,
  output logic [LANES-1:0][1:0]       route_valid
);

  localparam int POINTER_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [7:0][LANES-1:0] bank_grant;

  for (genvar p = 0; p < 2; p++) begin : g_port
    // lanes asking one address
    logic [LANES-1:0][LANES-1:0] same_address;

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          same_address[i][j] = fetch_address[i][p] == fetch_address[j][p];
        end
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_bank
      localparam int K = 2 * c + p;

      logic [POINTER_W-1:0]        pointer_q;
      logic [LANES-1:0]            asking;
      logic [LANES-1:0][LANES-1:0] ahead;
      logic [LANES-1:0]            winner;
      logic [POINTER_W-1:0]        winner_index;
      logic [7:0]                  address;

      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          asking[j] = fetch_request[j][p] & (fetch_bank[j][p][2:1] == 2'(c));
        end
      end

      // rotating priority: rank of a lane counted from the pointer
      always_comb begin
        for (int i = 0; i < LANES; i++) begin
          for (int j = 0; j < LANES; j++) begin
            ahead[i][j] = rank(i, pointer_q) < rank(j, pointer_q);
          end
        end
      end

      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          winner[j] = asking[j];
          for (int i = 0; i < LANES; i++) begin
            if (i != j) begin
              winner[j] = winner[j] & !(asking[i] & ahead[i][j]);
            end
          end
        end
      end

      // equal addresses share the read
      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          bank_grant[K][j] = 1'b0;
          for (int i = 0; i < LANES; i++) begin
            bank_grant[K][j] = bank_grant[K][j] | (winner[i] & asking[j] & same_address[i][j]);
          end
        end
      end

      always_comb begin
        address = '0;
        winner_index = '0;
        for (int i = 0; i < LANES; i++) begin
          address = address | ({8{winner[i]}} & fetch_address[i][p]);
          winner_index = winner_index | ({POINTER_W{winner[i]}} & POINTER_W'(i));
        end
      end

      assign bank_read[K] = |asking;
      assign bank_read_address[K] = address;

      always_ff @(posedge clk) begin
        if (rst) begin
          pointer_q <= '0;
        end else if (|asking) begin
          pointer_q <= (winner_index == POINTER_W'(LANES - 1)) ? '0 : winner_index + 1'b1;
        end
      end
    end

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        fetch_grant[j][p] = bank_grant[p][j] | bank_grant[2 + p][j] |
                            bank_grant[4 + p][j] | bank_grant[6 + p][j];
      end
    end
  end

  // route of each grant, one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= '0;
    end else begin
      route_valid <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    route_bank <= fetch_bank;
  end

  function automatic int rank(input int lane, input logic [POINTER_W-1:0] pointer);
    return (lane >= int'(pointer)) ? lane - int'(pointer) : lane + LANES - int'(pointer);
  endfunction

endmodule
