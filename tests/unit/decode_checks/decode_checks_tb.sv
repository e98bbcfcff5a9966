// Code 39 and Code 128 decoders against the model, beat by beat, with held beats and back-to-back tiles
module decode_checks_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Stimulus and expectations from make_streams.py
  localparam int MAX_ELEMENTS = 65536;
  localparam int MAX_BEATS = 4096;
  localparam int DECODERS = 2;

  logic [63:0]  elements [DECODERS * MAX_ELEMENTS];
  logic [287:0] beats [DECODERS * MAX_BEATS];
  logic [31:0]  sizes [5];
  logic [5:0]   enable;
  string        directory;
  string        names [DECODERS] = '{"code39", "code128"};
  int           errors [DECODERS] = '{0, 0};

  // Decoder ports, index 0 Code 39 and 1 Code 128
  logic [DECODERS-1:0]        elem_valid;
  logic [DECODERS-1:0]        elem_ready;
  logic [DECODERS-1:0][63:0]  elem_word;
  logic [DECODERS-1:0]        line_end;
  logic [DECODERS-1:0]        cand_valid;
  logic [DECODERS-1:0]        line_end_tile_end;
  logic [DECODERS-1:0]        cand_ready;
  logic [DECODERS-1:0][2:0]   cand_symbology;
  logic [DECODERS-1:0][4:0]   cand_length;
  logic [DECODERS-1:0][239:0] cand_chars;
  logic [DECODERS-1:0]        cand_gs1;
  logic [DECODERS-1:0][3:0]   cand_line;
  logic [DECODERS-1:0][15:0]  cand_tile;
  logic [DECODERS-1:0]        decoder_active;

  // Clock gates as in the engine
  logic [DECODERS-1:0] gate_enable;
  logic [DECODERS-1:0] decoder_clk;

  always_latch begin
    if (!clk) begin
      gate_enable = decoder_active;
    end
  end

  assign decoder_clk = {DECODERS{clk}} & gate_enable;

  // The patched copy of draw 90 only differs with MUTANT set.
`ifdef CODE39_MUTANT
  bcr_dec_code39 #(.MUTANT(1'b1)) u_code39 (
`else
  bcr_dec_code39 u_code39 (
`endif
    .clk (decoder_clk[0]), .rst (rst), .symbology_enable (enable),
    .elem_valid (elem_valid[0]), .elem_ready (elem_ready[0]), .elem_colour (elem_word[0][15]),
    .elem_width (elem_word[0][14:0]), .elem_first (elem_word[0][16]), .elem_last (elem_word[0][17]),
    .elem_empty (elem_word[0][18]), .elem_line (elem_word[0][22:19]), .elem_tile (elem_word[0][38:23]),
    .elem_tile_end (elem_word[0][39]),
    .line_end (line_end[0]), .cand_valid (cand_valid[0]), .line_end_tile_end (line_end_tile_end[0]),
    .cand_ready (cand_ready[0]), .cand_symbology (cand_symbology[0]), .cand_length (cand_length[0]),
    .cand_chars (cand_chars[0]), .cand_gs1 (cand_gs1[0]), .cand_line (cand_line[0]),
    .cand_tile (cand_tile[0]), .decoder_active (decoder_active[0])
  );

  bcr_dec_code128 u_code128 (
    .clk (decoder_clk[1]), .rst (rst), .symbology_enable (enable),
    .elem_valid (elem_valid[1]), .elem_ready (elem_ready[1]), .elem_colour (elem_word[1][15]),
    .elem_width (elem_word[1][14:0]), .elem_first (elem_word[1][16]), .elem_last (elem_word[1][17]),
    .elem_empty (elem_word[1][18]), .elem_line (elem_word[1][22:19]), .elem_tile (elem_word[1][38:23]),
    .elem_tile_end (elem_word[1][39]),
    .line_end (line_end[1]), .cand_valid (cand_valid[1]), .line_end_tile_end (line_end_tile_end[1]),
    .cand_ready (cand_ready[1]), .cand_symbology (cand_symbology[1]), .cand_length (cand_length[1]),
    .cand_chars (cand_chars[1]), .cand_gs1 (cand_gs1[1]), .cand_line (cand_line[1]),
    .cand_tile (cand_tile[1]), .decoder_active (decoder_active[1])
  );

  int position [DECODERS];
  int beat [DECODERS];
  int candidates [DECODERS];

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder

    // Element stream, each element behind its own idle cycles
    int idle;

    always_ff @(posedge clk) begin
      if (rst) begin
        position[d] <= 0;
        idle <= int'(elements[d * MAX_ELEMENTS][47:40]);
      end else if (elem_valid[d] & elem_ready[d]) begin
        position[d] <= position[d] + 1;
        idle <= int'(elements[d * MAX_ELEMENTS + position[d] + 1][47:40]);
      end else if (idle != 0) begin
        idle <= idle - 1;
      end
    end

    assign elem_valid[d] = ~rst & (idle == 0) & (position[d] < int'(sizes[2*d]));
    assign elem_word[d] = elements[d * MAX_ELEMENTS + position[d]];

    // Line-end beats, each held for its wait
    int          held;
    logic [63:0] offered_tile_line;
    logic        offered;

    assign cand_ready[d] = line_end[d] & (held >= int'(beats[d * MAX_BEATS + beat[d]][279:272]));

    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 0;
        offered <= 1'b0;
        beat[d] <= 0;
        candidates[d] <= 0;
      end else if (line_end[d]) begin
        logic [287:0] want;
        want = beats[d * MAX_BEATS + beat[d]];

        // a held beat must not change
        if (offered && (offered_tile_line != {42'(0), cand_gs1[d], cand_valid[d], cand_tile[d], cand_line[d]}))
        begin
          $display("%s beat %0d (tile %04h line %0d): beat changed while held, tile tag %04h line %0d valid %0b mark %0b",
                   names[d], beat[d], want[271:256], want[251:248], cand_tile[d], cand_line[d], cand_valid[d],
                   cand_gs1[d]);
          errors[d]++;
        end
        offered <= ~cand_ready[d];
        offered_tile_line <= {42'(0), cand_gs1[d], cand_valid[d], cand_tile[d], cand_line[d]};

        if (cand_ready[d]) begin
          if (beat[d] >= int'(sizes[2*d+1])) begin
            $display("%s beat %0d: more beats than lines", names[d], beat[d]);
            errors[d]++;
          end else begin
            if (cand_tile[d] != want[271:256]) begin
              $display("%s beat %0d (tile %04h line %0d): tile tag %04h", names[d], beat[d], want[271:256],
                       want[251:248], cand_tile[d]);
              errors[d]++;
            end
            if ((cand_line[d] != want[251:248]) || (line_end_tile_end[d] != want[253])) begin
              $display("%s beat %0d (tile %04h line %0d): line %0d, tile end %0b", names[d], beat[d],
                       want[271:256], want[251:248], cand_line[d], line_end_tile_end[d]);
              errors[d]++;
            end
            if (cand_valid[d] != want[252]) begin
              $display("%s beat %0d (tile %04h line %0d): candidate %0b, model %0b, length %0d text %h", names[d],
                       beat[d], want[271:256], want[251:248], cand_valid[d], want[252], cand_length[d],
                       cand_chars[d]);
              errors[d]++;
            end else if (cand_valid[d] && ((cand_symbology[d] != want[242:240]) || (cand_length[d] != want[247:243])
                                           || (cand_chars[d] != want[239:0]))) begin
              $display("%s beat %0d (tile %04h line %0d): symbology %0d length %0d text %h, model %h", names[d],
                       beat[d], want[271:256], want[251:248], cand_symbology[d], cand_length[d], cand_chars[d],
                       want[255:0]);
              errors[d]++;
            end else if (cand_valid[d] && (cand_gs1[d] != want[254])) begin
              $display("%s beat %0d (tile %04h line %0d): GS1-128 mark %0b, model %0b, text %h", names[d], beat[d],
                       want[271:256], want[251:248], cand_gs1[d], want[254], cand_chars[d]);
              errors[d]++;
            end
          end
          held <= 0;
          beat[d] <= beat[d] + 1;
          candidates[d] <= candidates[d] + int'(cand_valid[d]);
        end else begin
          held <= held + 1;
        end
      end
    end
  end

  int cycles = 0;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "decode checks: no +dir= given");
    end
    $readmemh({directory, "/code39_elements.hex"}, elements, 0);
    $readmemh({directory, "/code128_elements.hex"}, elements, MAX_ELEMENTS);
    $readmemh({directory, "/code39_beats.hex"}, beats, 0);
    $readmemh({directory, "/code128_beats.hex"}, beats, MAX_BEATS);
    $readmemh({directory, "/sizes.hex"}, sizes);
    enable = sizes[4][5:0];

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (cycles < 1000000) begin
      @(posedge clk);
      cycles++;
      if ((position[0] == int'(sizes[0])) && (position[1] == int'(sizes[2])) && !(|decoder_active)) begin
        break;
      end
    end
    repeat (10) @(posedge clk);

    for (int d = 0; d < DECODERS; d++) begin
      if (beat[d] != int'(sizes[2*d+1])) begin
        $display("%s: %0d beats, model %0d", names[d], beat[d], sizes[2*d+1]);
        errors[d]++;
      end
      $display("decode checks %s: %0d elements, %0d beats, %0d candidates, %0d errors", names[d],
               position[d], beat[d], candidates[d], errors[d]);
    end
    $display("decode checks: %0d cycles", cycles);
    if ((errors[0] != 0) || (errors[1] != 0)) begin
      $fatal(1, "decode checks failed");
    end
    $display("decode checks passed");
    $finish;
  end

endmodule
