// Scan flop and clock gate models for the shift simulation
//
// The kit's flop models update QN from a primitive in the active region, so a flop behind a clock
// gate, whose edge comes a few delta steps later, would already see its neighbour's new value.
// These flops update QN with a nonblocking assignment, as a real shift does.
//
// A clock gate whose latched enable is unknown passes no edge here, where the kit's model would pass
// an edge to unknown that counts as a rising one. The shift then shows that SE alone opens every gate.

`define SCAN_FLOP(name, edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge CLK) begin \
    QN <= ~(SE ? SI : D); \
  end \
endmodule

`define SCAN_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & (enable === 1'b1); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_SL, negedge)

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`undef SCAN_FLOP
`undef SCAN_CLOCK_GATE
