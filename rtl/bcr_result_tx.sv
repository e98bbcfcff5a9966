// Result transmitter: takes one result at a time into its packet buffer and sends it as a header beat and
// one beat per eight characters, every output straight from a flip-flop. res_valid clears on the early
// reset, one cycle before the rest of the core, and stays clear through the core's reset, so no beat
// changes hands at the edge where the core resets and none is offered from a buffer that is resetting.
module bcr_result_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [15:0]  result_tile,
  input  logic [2:0]   result_symbology,
  input  logic [4:0]   result_length,
  input  logic [14:0]  result_line_mask,
  input  logic [239:0] result_chars,
  input  logic         result_gs1,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_first,
  output logic         res_last,
  output logic [63:0]  res_data
);

  logic         buffer_full;
  logic [63:0]  header;
  logic [255:0] chars;
  logic [2:0]   beat;
  logic [2:0]   beat_last;
  logic         output_free;
  logic         load;

  assign result_ready = ~buffer_full;
  assign output_free = ~res_valid | res_ready;
  assign load = buffer_full & output_free;

  // Packet buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else if (~buffer_full) begin
      buffer_full <= result_valid;
    end else if (load & (beat == beat_last)) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~buffer_full & result_valid) begin
      header <= {24'd0, result_gs1, result_line_mask, result_length, result_symbology, result_tile};
      chars <= {16'd0, result_chars};
      beat_last <= 3'((6'(result_length) + 6'd7) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 3'd0;
    end else if (~buffer_full) begin
      beat <= 3'd0;
    end else if (load) begin
      beat <= beat + 3'd1;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= buffer_full;
    end
  end

  // Markers are reset so that no control output is unknown before the first result
  always_ff @(posedge clk) begin
    if (rst) begin
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else if (load) begin
      res_first <= beat == 3'd0;
      res_last <= beat == beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      case (beat)
        3'd1: res_data <= chars[63:0];
        3'd2: res_data <= chars[127:64];
        3'd3: res_data <= chars[191:128];
        3'd4: res_data <= chars[255:192];
        default: res_data <= header;
      endcase
    end
  end

endmodule
