// Edge writer: packs a line's records two to a word into the lane's region of the current edge list.
// A record budget bounds the lane's word rate for the edge store's write merge. A line starts with
// CREDIT_BURST credits and earns one with every record_credit up to that limit, and every record spends
// one. The first record without a credit ends the line's list: it and every later record are dropped and
// line_overflow is set. A line then holds at most CREDIT_BURST + 90 records, within its region.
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
  input  logic        record_credit,
  output logic        edge_write_valid,
  output logic [7:0]  edge_write_address,
  output logic [31:0] edge_write_data,
  output logic        edge_write_list,
  output logic        line_done,
  output logic [7:0]  line_records,
  output logic        line_overflow
);

  localparam int CREDIT_BURST = 6;
  localparam logic [7:0] REGION_BASE = 8'(LANE * REGION_WORDS);

  // Record budget
  logic [2:0] credits;
  logic [2:0] credits_available;
  logic       keep;

  assign credits_available = (record_credit && credits != 3'(CREDIT_BURST)) ? credits + 3'd1 : credits;
  assign keep = record_valid & ~line_overflow & (credits_available != 3'd0);

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      credits <= 3'(CREDIT_BURST);
      line_overflow <= 1'b0;
    end else begin
      credits <= credits_available - 3'(keep);
      if (record_valid && !keep) begin
        line_overflow <= 1'b1;
      end
    end
  end

  // Packing: a held even record goes out with its partner, or alone at the end of the line
  logic [7:0]  word_address;
  logic [12:0] low_record;
  logic [12:0] write_low;
  logic [12:0] write_high;
  logic        low_held;
  logic        list;
  logic        write_word;
  logic        line_finished;

  assign write_word = record_line_end ? (low_held | keep) : (keep & low_held);

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      word_address <= REGION_BASE;
      low_held <= 1'b0;
      line_records <= 8'd0;
    end else begin
      if (record_line_end) begin
        low_held <= 1'b0;
      end else if (keep) begin
        low_held <= ~low_held;
      end
      if (keep) begin
        line_records <= line_records + 8'd1;
      end
      if (write_word) begin
        word_address <= word_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      list <= line_list;
    end
    if (keep && !low_held) begin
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
      write_high <= (low_held && keep) ? {record[15], record[11:0]} : 13'd0;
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

  // The budget keeps a line within its region
  always_ff @(posedge clk) begin
    if (!rst && keep) begin
      assert (line_records < 8'(REGION_RECORDS))
        else $error("lane %0d: record beyond its region", LANE);
    end
  end

endmodule
