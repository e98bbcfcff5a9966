// Width quantizer: turns the edge positions of a line into element records (colour and width).
// The element that ends at a rising edge is a bar. Widths never exceed 16 x 180 sixteenths, so the
// record's width field never saturates and its top three bits are 0. Edges of opposite polarity may
// lie on neighbouring steps, so records can come in consecutive cycles.
module bcr_width_quantizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        line_start,
  input  logic        edge_valid,
  input  logic [11:0] edge_position,
  input  logic        edge_rising,
  input  logic        edge_credit,
  input  logic        run_end,
  input  logic        run_empty,
  input  logic [11:0] run_end_position,
  output logic        record_valid,
  output logic [15:0] record,
  output logic        record_line_end,
  output logic        record_credit
);

  logic [11:0] previous_position;
  logic        previous_rising;
  logic        edge_seen;

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      previous_position <= 12'd0;
      edge_seen <= 1'b0;
    end else if (edge_valid) begin
      previous_position <= edge_position;
      edge_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      previous_rising <= edge_rising;
    end
  end

  // Records: one per edge, and the trailing run at the run end
  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      record_valid <= 1'b0;
      record_line_end <= 1'b0;
      record_credit <= 1'b0;
    end else begin
      record_valid <= edge_valid | (run_end & ~run_empty);
      record_line_end <= run_end;
      record_credit <= edge_credit;
    end
  end

  logic        record_colour;
  logic [11:0] record_width;

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      record_colour <= edge_rising;
      record_width <= edge_position - previous_position;
    end else if (run_end) begin
      record_colour <= edge_seen & ~previous_rising;
      record_width <= run_end_position - previous_position;
    end
  end

  assign record = {record_colour, 3'd0, record_width};

endmodule
