// Unit testbench of the decoders, the vote unit and the result transmitter against the model
module tb_decode;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;

  always #1 clk = ~clk;

  // Stimulus and expectations from make_streams.py
  localparam int MAX_BEATS = 200000;
  localparam int MAX_LINES = 2000;
  logic [63:0]  stream_forward [MAX_BEATS];
  logic [63:0]  stream_reverse [MAX_BEATS];
  logic [255:0] expect_beat [8 * MAX_LINES];
  logic [63:0]  expect_packet [5 * 256];
  logic [31:0]  sizes [14];
  logic [5:0]   enable;
  string        directory;
  int           errors = 0;
  int           corrupt_index = -1;

  // Element streams
  logic [1:0]        elem_valid;
  logic [1:0]        elem_ready;
  logic [1:0][63:0]  elem_word;
  int                position [2];
  logic [7:0]        set_ready;
  logic [1:0]        elem_take;

  // Decoders, index 4 * direction + symbology family
  logic [7:0]        line_end;
  logic [7:0]        cand_valid;
  logic [7:0]        line_end_tile_end;
  logic [7:0]        cand_ready;
  logic [23:0]       cand_symbology;
  logic [39:0]       cand_length;
  logic [1919:0]     cand_chars;
  logic [7:0]        cand_gs1;
  logic [31:0]       cand_line;
  logic [127:0]      cand_tile;
  logic [7:0]        decoder_active;

  // Clock gates as in the engine: the enable is latched while clk is low
  logic [7:0] decoder_enable;
  logic [7:0] decoder_clk;
  logic       vote_enable;
  logic       vote_clk;

  always_latch begin
    if (!clk) begin
      decoder_enable = decoder_active;
      vote_enable = vote_active;
    end
  end

  assign decoder_clk = {8{clk}} & decoder_enable;
  assign vote_clk = clk & vote_enable;

  for (genvar d = 0; d < 2; d++) begin : g_direction
    assign elem_ready[d] = &set_ready[4*d +: 4];
    assign elem_take[d] = elem_valid[d] & elem_ready[d];

    bcr_dec_ean u_ean (
      .clk (decoder_clk[4*d+0]), .rst (rst), .symbology_enable (enable),
      .elem_valid (elem_take[d]), .elem_ready (set_ready[4*d]), .elem_colour (elem_word[d][15]),
      .elem_width (elem_word[d][14:0]), .elem_first (elem_word[d][16]), .elem_last (elem_word[d][17]),
      .elem_empty (elem_word[d][18]), .elem_line (elem_word[d][22:19]), .elem_tile (elem_word[d][38:23]),
      .elem_tile_end (elem_word[d][39]),
      .line_end (line_end[4*d]), .cand_valid (cand_valid[4*d]), .line_end_tile_end (line_end_tile_end[4*d]),
      .cand_ready (cand_ready[4*d]), .cand_symbology (cand_symbology[3*(4*d) +: 3]),
      .cand_length (cand_length[5*(4*d) +: 5]), .cand_chars (cand_chars[240*(4*d) +: 240]),
      .cand_gs1 (cand_gs1[4*d]), .cand_line (cand_line[4*(4*d) +: 4]),
      .cand_tile (cand_tile[16*(4*d) +: 16]),
      .decoder_active (decoder_active[4*d])
    );

    bcr_dec_code128 u_code128 (
      .clk (decoder_clk[4*d+1]), .rst (rst), .symbology_enable (enable),
      .elem_valid (elem_take[d]), .elem_ready (set_ready[4*d+1]), .elem_colour (elem_word[d][15]),
      .elem_width (elem_word[d][14:0]), .elem_first (elem_word[d][16]), .elem_last (elem_word[d][17]),
      .elem_empty (elem_word[d][18]), .elem_line (elem_word[d][22:19]), .elem_tile (elem_word[d][38:23]),
      .elem_tile_end (elem_word[d][39]),
      .line_end (line_end[4*d+1]), .cand_valid (cand_valid[4*d+1]),
      .line_end_tile_end (line_end_tile_end[4*d+1]),
      .cand_ready (cand_ready[4*d+1]), .cand_symbology (cand_symbology[3*(4*d+1) +: 3]),
      .cand_length (cand_length[5*(4*d+1) +: 5]), .cand_chars (cand_chars[240*(4*d+1) +: 240]),
      .cand_gs1 (cand_gs1[4*d+1]), .cand_line (cand_line[4*(4*d+1) +: 4]),
      .cand_tile (cand_tile[16*(4*d+1) +: 16]),
      .decoder_active (decoder_active[4*d+1])
    );

    bcr_dec_code39 u_code39 (
      .clk (decoder_clk[4*d+2]), .rst (rst), .symbology_enable (enable),
      .elem_valid (elem_take[d]), .elem_ready (set_ready[4*d+2]), .elem_colour (elem_word[d][15]),
      .elem_width (elem_word[d][14:0]), .elem_first (elem_word[d][16]), .elem_last (elem_word[d][17]),
      .elem_empty (elem_word[d][18]), .elem_line (elem_word[d][22:19]), .elem_tile (elem_word[d][38:23]),
      .elem_tile_end (elem_word[d][39]),
      .line_end (line_end[4*d+2]), .cand_valid (cand_valid[4*d+2]),
      .line_end_tile_end (line_end_tile_end[4*d+2]),
      .cand_ready (cand_ready[4*d+2]), .cand_symbology (cand_symbology[3*(4*d+2) +: 3]),
      .cand_length (cand_length[5*(4*d+2) +: 5]), .cand_chars (cand_chars[240*(4*d+2) +: 240]),
      .cand_gs1 (cand_gs1[4*d+2]), .cand_line (cand_line[4*(4*d+2) +: 4]),
      .cand_tile (cand_tile[16*(4*d+2) +: 16]),
      .decoder_active (decoder_active[4*d+2])
    );

    bcr_dec_i2of5 u_i2of5 (
      .clk (decoder_clk[4*d+3]), .rst (rst), .symbology_enable (enable),
      .elem_valid (elem_take[d]), .elem_ready (set_ready[4*d+3]), .elem_colour (elem_word[d][15]),
      .elem_width (elem_word[d][14:0]), .elem_first (elem_word[d][16]), .elem_last (elem_word[d][17]),
      .elem_empty (elem_word[d][18]), .elem_line (elem_word[d][22:19]), .elem_tile (elem_word[d][38:23]),
      .elem_tile_end (elem_word[d][39]),
      .line_end (line_end[4*d+3]), .cand_valid (cand_valid[4*d+3]),
      .line_end_tile_end (line_end_tile_end[4*d+3]),
      .cand_ready (cand_ready[4*d+3]), .cand_symbology (cand_symbology[3*(4*d+3) +: 3]),
      .cand_length (cand_length[5*(4*d+3) +: 5]), .cand_chars (cand_chars[240*(4*d+3) +: 240]),
      .cand_gs1 (cand_gs1[4*d+3]), .cand_line (cand_line[4*(4*d+3) +: 4]),
      .cand_tile (cand_tile[16*(4*d+3) +: 16]),
      .decoder_active (decoder_active[4*d+3])
    );
  end

  // Vote and result stream
  logic         result_valid;
  logic         result_ready;
  logic [15:0]  result_tile;
  logic [2:0]   result_symbology;
  logic [4:0]   result_length;
  logic [14:0]  result_line_mask;
  logic [239:0] result_chars;
  logic         result_gs1;
  logic [15:0]  result_count;
  logic [15:0]  dropped_count;
  logic         result_event;
  logic         drop_event;
  logic         vote_active;
  logic         res_valid;
  logic         res_ready;
  logic         res_first;
  logic         res_last;
  logic [63:0]  res_data;

  bcr_vote u_vote (
    .clk (vote_clk), .rst (rst), .line_end (line_end), .cand_valid (cand_valid),
    .line_end_tile_end (line_end_tile_end), .cand_ready (cand_ready), .cand_symbology (cand_symbology),
    .cand_length (cand_length), .cand_chars (cand_chars), .cand_gs1 (cand_gs1), .cand_line (cand_line),
    .cand_tile (cand_tile),
    .result_valid (result_valid), .result_ready (result_ready), .result_tile (result_tile),
    .result_symbology (result_symbology), .result_length (result_length),
    .result_line_mask (result_line_mask), .result_chars (result_chars), .result_gs1 (result_gs1),
    .result_count (result_count),
    .dropped_count (dropped_count), .result_event (result_event), .drop_event (drop_event),
    .vote_active (vote_active)
  );

  bcr_result_tx u_result_tx (
    .clk (clk), .rst (rst), .rst_early (rst_early), .result_valid (result_valid),
    .result_ready (result_ready), .result_tile (result_tile), .result_symbology (result_symbology),
    .result_length (result_length), .result_line_mask (result_line_mask), .result_chars (result_chars),
    .result_gs1 (result_gs1),
    .res_valid (res_valid), .res_ready (res_ready), .res_first (res_first), .res_last (res_last),
    .res_data (res_data)
  );

  // Stream drivers with random gaps
  for (genvar d = 0; d < 2; d++) begin : g_driver
    logic gap;
    always_ff @(posedge clk) begin
      if (rst) begin
        position[d] <= 0;
        gap <= 1'b0;
      end else begin
        if (elem_valid[d] & elem_ready[d]) begin
          position[d] <= position[d] + 1;
        end
        if (~elem_valid[d] | elem_ready[d]) begin
          gap <= ($urandom_range(0, 9) == 0);
        end
      end
    end
    assign elem_valid[d] = ~rst & ~gap & (position[d] < int'(sizes[d]));
    always_comb begin
      elem_word[d] = (d == 0) ? stream_forward[position[d]] : stream_reverse[position[d]];
      if ((d == 0) && (position[d] == corrupt_index)) begin
        elem_word[d][14:0] = elem_word[d][14:0] << 2;
      end
    end
  end

  // Decoder beats against the model
  int beat_count [8];

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 8; i++) begin
        if (line_end[i] & cand_ready[i]) begin
          logic [255:0] want;
          want = expect_beat[i * MAX_LINES + beat_count[i]];
          if ((cand_line[4*i +: 4] != want[251:248]) || (cand_valid[i] != want[252])
              || (line_end_tile_end[i] != want[253])
              || (cand_valid[i] && ((cand_symbology[3*i +: 3] != want[242:240])
                                    || (cand_length[5*i +: 5] != want[247:243])
                                    || (cand_chars[240*i +: 240] != want[239:0])
                                    || (cand_gs1[i] != want[254])))) begin
            $display("MISMATCH decoder %0d beat %0d: line %0d valid %0b sym %0d len %0d mark %0b chars %h, model %h",
                     i, beat_count[i], cand_line[4*i +: 4], cand_valid[i], cand_symbology[3*i +: 3],
                     cand_length[5*i +: 5], cand_gs1[i], cand_chars[240*i +: 240], want);
            errors++;
          end
          beat_count[i]++;
        end
      end
    end
  end

  // Result packets against the model (any order within a tile)
  logic [63:0] packet [5];
  int          packet_beat = 0;
  int          packets_seen = 0;
  bit          packet_used [256];

  always_ff @(posedge clk) begin
    res_ready <= ($urandom_range(0, 3) != 0);
  end

  always_ff @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (res_first != (packet_beat == 0)) begin
        $display("MISMATCH res_first at beat %0d", packet_beat);
        errors++;
      end
      packet[packet_beat] = res_data;
      packet_beat++;
      if (res_last) begin
        bit matched;
        matched = 0;
        for (int b = packet_beat; b < 5; b++) begin
          packet[b] = 64'd0;
        end
        for (int p = 0; p < int'(sizes[10]); p++) begin
          if (!matched && !packet_used[p] && packet[0] == expect_packet[5*p] && packet[1] == expect_packet[5*p+1]
              && packet[2] == expect_packet[5*p+2] && packet[3] == expect_packet[5*p+3]
              && packet[4] == expect_packet[5*p+4]) begin
            packet_used[p] = 1;
            matched = 1;
          end
        end
        if (!matched) begin
          $display("MISMATCH unexpected packet %h %h %h %h %h", packet[0], packet[1], packet[2], packet[3], packet[4]);
          errors++;
        end
        packets_seen++;
        packet_beat = 0;
      end
    end
  end

  int cycles = 0;
  int busy_cycles = 0;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/decode/unit";
    end
    $readmemh({directory, "/forward.hex"}, stream_forward);
    $readmemh({directory, "/reverse.hex"}, stream_reverse);
    $readmemh({directory, "/beats.hex"}, expect_beat);
    $readmemh({directory, "/packets.hex"}, expect_packet);
    $readmemh({directory, "/sizes.hex"}, sizes);
    enable = sizes[13][5:0];
    if ($test$plusargs("corrupt")) begin
      corrupt_index = int'(sizes[11]);
      $display("corrupting forward record %0d", corrupt_index);
    end
    repeat (4) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    while (cycles < 2000000) begin
      @(posedge clk);
      cycles++;
      if (|elem_valid) begin
        busy_cycles++;
      end
      if (position[0] == int'(sizes[0]) && position[1] == int'(sizes[1]) && !(|decoder_active)
          && !vote_active && !result_valid && !res_valid && packet_beat == 0) begin
        break;
      end
    end
    repeat (10) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      if (beat_count[i] != int'(sizes[2 + i])) begin
        $display("MISMATCH decoder %0d gave %0d beats, model %0d", i, beat_count[i], sizes[2 + i]);
        errors++;
      end
    end
    if (packets_seen != int'(sizes[10]) || result_count != 16'(sizes[10]) || dropped_count != 16'(sizes[12])) begin
      $display("MISMATCH packets %0d result_count %0d dropped %0d, model %0d and %0d dropped", packets_seen,
               result_count, dropped_count, sizes[10], sizes[12]);
      errors++;
    end
    $display("records %0d + %0d in %0d cycles, %0d packets", sizes[0], sizes[1], cycles, packets_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
