// Edge writer: packs a line's records two to a word into the lane's region of the current edge list.
// Edges lie at least two samples apart, so a line never has more than 91 records and always fits its
// region (at least 102 records at five lanes); no record is ever dropped.
module bcr_edge_writer
  import bcr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        line_start,
  input  logic        line_list,
  input  logic        record_valid,
  input  logic [15:0] record,
  input  logic        record_line_end,
  output logic        edge_write_valid,
  output logic [7:0]  edge_write_address,
  output logic [31:0] edge_write_data,
  output logic        edge_write_list,
  output logic        line_done,
  output logic [7:0]  line_records
);

  localparam logic [7:0] REGION_BASE = 8'(LANE * REGION_WORDS);

  logic [7:0]  word_address;
  logic [12:0] low_record;
  logic [12:0] write_low;
  logic [12:0] write_high;
  logic        low_held;
  logic        list;
  logic        write_word;
  logic        line_finished;

  assign write_word = record_valid & (low_held | record_line_end);

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      word_address <= REGION_BASE;
      low_held <= 1'b0;
      line_records <= 8'd0;
    end else if (record_valid) begin
      low_held <= ~low_held & ~record_line_end;
      line_records <= line_records + 8'd1;
      if (low_held) begin
        word_address <= word_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      list <= line_list;
    end
    if (record_valid && !low_held) begin
      low_record <= {record[15], record[11:0]};
    end
  end

  // Write port
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_write_valid <= 1'b0;
    end else begin
      edge_write_valid <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      edge_write_address <= word_address;
      write_low <= low_held ? low_record : {record[15], record[11:0]};
      write_high <= low_held ? {record[15], record[11:0]} : 13'd0;
      edge_write_list <= list;
    end
  end

  // Width bits [14:12] are always 0
  assign edge_write_data = {write_high[12], 3'd0, write_high[11:0], write_low[12], 3'd0, write_low[11:0]};

  // line_done follows the last word by one cycle
  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      line_finished <= 1'b0;
      line_done <= 1'b0;
    end else begin
      line_finished <= record_line_end;
      line_done <= line_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && record_valid) begin
      assert (line_records < 8'(REGION_RECORDS))
        else $error("lane %0d: record beyond its region", LANE);
    end
  end

endmodule
