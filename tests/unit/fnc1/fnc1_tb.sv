// Code 128 decoder on long GS1 labels and FNC1 cases, line by line against the model
module fnc1_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Stimulus and expectations from make_streams.py
  localparam int MAX_ELEMENTS = 16384;
  localparam int MAX_BEATS = 1024;
  localparam int MAX_CASES = 64;

  logic [63:0]  elements [MAX_ELEMENTS];
  logic [287:0] beats [MAX_BEATS];
  logic [31:0]  sizes [4];
  logic [5:0]   enable;
  string        directory;
  string        names [MAX_CASES];
  int           lines [MAX_CASES];
  int           failed [MAX_CASES];
  int           errors = 0;

  logic         elem_valid;
  logic         elem_ready;
  logic [63:0]  elem_word;
  logic         line_end;
  logic         cand_valid;
  logic         line_end_tile_end;
  logic         cand_ready;
  logic [2:0]   cand_symbology;
  logic [4:0]   cand_length;
  logic [239:0] cand_chars;
  logic [3:0]   cand_line;
  logic [15:0]  cand_tile;
  logic         decoder_active;

  // Clock gate as in the engine
  logic gate_enable;
  logic decoder_clk;

  always_latch begin
    if (!clk) begin
      gate_enable = decoder_active;
    end
  end

  assign decoder_clk = clk & gate_enable;

  bcr_dec_code128 u_code128 (
    .clk (decoder_clk), .rst (rst), .symbology_enable (enable),
    .elem_valid (elem_valid), .elem_ready (elem_ready), .elem_colour (elem_word[15]),
    .elem_width (elem_word[14:0]), .elem_first (elem_word[16]), .elem_last (elem_word[17]),
    .elem_empty (elem_word[18]), .elem_line (elem_word[22:19]), .elem_tile (elem_word[38:23]),
    .elem_tile_end (elem_word[39]),
    .line_end (line_end), .cand_valid (cand_valid), .line_end_tile_end (line_end_tile_end),
    .cand_ready (cand_ready), .cand_symbology (cand_symbology), .cand_length (cand_length),
    .cand_chars (cand_chars), .cand_line (cand_line), .cand_tile (cand_tile),
    .decoder_active (decoder_active)
  );

  function automatic string shown(logic valid, logic [4:0] length, logic [239:0] chars);
    string text = "";
    if (!valid) begin
      return "no result";
    end
    for (int i = 0; i < int'(length); i++) begin
      logic [7:0] c = chars[8*i +: 8];
      if (c == 8'h1d) begin
        text = {text, "<GS>"};
      end else if ((c < 8'h20) || (c > 8'h7e)) begin
        text = {text, $sformatf("<%02x>", c)};
      end else begin
        text = {text, $sformatf("%c", c)};
      end
    end
    return $sformatf("%c%s%c", 8'h22, text, 8'h22);
  endfunction

  // Element stream, each element behind its own idle cycles
  int position;
  int idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 0;
      idle <= int'(elements[0][47:40]);
    end else if (elem_valid & elem_ready) begin
      position <= position + 1;
      idle <= int'(elements[position + 1][47:40]);
    end else if (idle != 0) begin
      idle <= idle - 1;
    end
  end

  assign elem_valid = ~rst & (idle == 0) & (position < int'(sizes[0]));
  assign elem_word = elements[position];

  // Line-end beats, each held for its wait
  int beat;
  int held;

  assign cand_ready = line_end & (held >= int'(beats[beat][279:272]));

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 0;
      beat <= 0;
    end else if (line_end) begin
      if (cand_ready) begin
        logic [287:0] want;
        int           number;
        logic         wrong;
        want = beats[beat];
        number = int'(want[287:280]);
        wrong = 1'b0;

        if (beat >= int'(sizes[1])) begin
          $display("beat %0d: more beats than lines", beat);
          errors++;
        end else begin
          if ((cand_tile != want[271:256]) || (cand_line != want[251:248])
              || (line_end_tile_end != want[253])) begin
            $display("beat %0d (tile %04h line %0d): tile %04h line %0d tile end %0b", beat, want[271:256],
                     want[251:248], cand_tile, cand_line, line_end_tile_end);
            wrong = 1'b1;
          end
          if ((cand_valid != want[252])
              || (cand_valid && ((cand_symbology != want[242:240]) || (cand_length != want[247:243])
                                 || (cand_chars != want[239:0])))) begin
            wrong = 1'b1;
          end
          if (number < int'(sizes[2])) begin
            lines[number]++;
            if (wrong) begin
              failed[number]++;
              $display("case %s beat %0d (tile %04h line %0d): read %s, model %s", names[number], beat,
                       want[271:256], want[251:248], shown(cand_valid, cand_length, cand_chars),
                       shown(want[252], want[247:243], want[239:0]));
            end
          end else if (wrong) begin
            $display("beat %0d (tile %04h line %0d): empty line read as %s", beat, want[271:256], want[251:248],
                     shown(cand_valid, cand_length, cand_chars));
          end
          if (wrong) begin
            errors++;
          end
        end
        held <= 0;
        beat <= beat + 1;
      end else begin
        held <= held + 1;
      end
    end
  end

  int cycles = 0;
  int file;
  int passed;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "fnc1: no +dir= given");
    end
    $readmemh({directory, "/elements.hex"}, elements);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/sizes.hex"}, sizes);
    enable = sizes[3][5:0];

    file = $fopen({directory, "/cases.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "fnc1: no cases.txt in %s", directory);
    end
    for (int i = 0; i < int'(sizes[2]); i++) begin
      void'($fscanf(file, "%s", names[i]));
    end
    $fclose(file);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (cycles < 200000) begin
      @(posedge clk);
      cycles++;
      if ((position == int'(sizes[0])) && !decoder_active) begin
        break;
      end
    end
    repeat (10) @(posedge clk);

    if (beat != int'(sizes[1])) begin
      $display("%0d beats, model %0d", beat, sizes[1]);
      errors++;
    end

    // one verdict per case
    passed = 0;
    for (int i = 0; i < int'(sizes[2]); i++) begin
      if ((lines[i] == 0) || (failed[i] != 0)) begin
        $display("case %-24s FAILED on %0d of %0d lines", names[i], failed[i], lines[i]);
        errors++;
      end else begin
        $display("case %-24s passed on %0d lines", names[i], lines[i]);
        passed++;
      end
    end
    $display("fnc1: %0d elements, %0d beats, %0d cycles, %0d of %0d cases good", position, beat, cycles, passed,
             sizes[2]);
    if (errors != 0) begin
      $fatal(1, "fnc1 bench failed");
    end
    $display("fnc1 bench passed");
    $finish;
  end

endmodule
