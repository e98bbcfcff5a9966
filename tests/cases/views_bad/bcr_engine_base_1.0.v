// bcr_engine narrow release 1.0
module bcr_engine (clk,
    hclk,
    rst_n,
    scan_en,
    tile_valid,
    res_ready,
    res_valid,
    hresp,
    tile_data,
    res_data,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input tile_valid;
 input res_ready;
 output res_valid;
 output hresp;
 input [1:0] tile_data;
 output [1:0] res_data;
 output [0:0] scan_out;

 wire reset_n;
 wire valid_n;

 DFFHQNx1_ASAP7_75t_L reset_sync (.CLK(clk),
    .D(rst_n),
    .QN(reset_n));
 DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk),
    .D(tile_valid),
    .QN(valid_n));
 INVx1_ASAP7_75t_L valid_out (.A(valid_n),
    .Y(res_valid));
 DFFHQNx1_ASAP7_75t_L data_reg_0 (.CLK(clk),
    .D(tile_data[0]),
    .QN(res_data[0]));
 DFFHQNx1_ASAP7_75t_L data_reg_1 (.CLK(clk),
    .D(res_ready),
    .QN(res_data[1]));
 AND2x2_ASAP7_75t_L scan_gate (.A(scan_en),
    .B(reset_n),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_L hresp_tie (.L(hresp));
endmodule
