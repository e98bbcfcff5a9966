// Unit testbench of bcr_dec_i2of5 around its line-end beat, against model/decode.py
module i2of5_tb;

  localparam int MAX_ELEMENTS = 100000;
  localparam int MAX_LINES = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [5:0]   symbology_enable;
  logic         elem_valid = 1'b0;
  logic         elem_ready;
  logic         elem_colour = 1'b0;
  logic [14:0]  elem_width = '0;
  logic         elem_first = 1'b0;
  logic         elem_last = 1'b0;
  logic         elem_empty = 1'b0;
  logic [3:0]   elem_line = '0;
  logic [15:0]  elem_tile = '0;
  logic         elem_tile_end = 1'b0;
  logic         line_end;
  logic         cand_valid;
  logic         line_end_tile_end;
  logic         cand_ready = 1'b0;
  logic [2:0]   cand_symbology;
  logic [4:0]   cand_length;
  logic [239:0] cand_chars;
  logic         cand_gs1;
  logic [3:0]   cand_line;
  logic [15:0]  cand_tile;
  logic         decoder_active;

  bcr_dec_i2of5 u_decoder (
    .clk               (clk),
    .rst               (rst),
    .symbology_enable  (symbology_enable),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_colour       (elem_colour),
    .elem_width        (elem_width),
    .elem_first        (elem_first),
    .elem_last         (elem_last),
    .elem_empty        (elem_empty),
    .elem_line         (elem_line),
    .elem_tile         (elem_tile),
    .elem_tile_end     (elem_tile_end),
    .line_end          (line_end),
    .cand_valid        (cand_valid),
    .line_end_tile_end (line_end_tile_end),
    .cand_ready        (cand_ready),
    .cand_symbology    (cand_symbology),
    .cand_length       (cand_length),
    .cand_chars        (cand_chars),
    .cand_gs1          (cand_gs1),
    .cand_line         (cand_line),
    .cand_tile         (cand_tile),
    .decoder_active    (decoder_active)
  );

`ifdef MUTANT
  defparam u_decoder.MUTANT = 1'b1;
`endif

  // Lines written by make_lines.py
  string        lines;
  logic [39:0]  elements [MAX_ELEMENTS];
  logic [271:0] beats [MAX_LINES];
  logic [31:0]  sizes [3];

  // Pacing: idle percentage of the element source, longest wait for cand_ready
  int gap_percent;
  int hold_cycles;

  int errors = 0;
  int sent = 0;
  int taken_beats = 0;
  int candidates = 0;
  int junk_offered = 0;
  int held_cycles = 0;
  int wait_left = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("i2of5 FAIL [cycle %0d] %s", cycle, text);
    end
  endtask

  function automatic string text_of(input logic [239:0] chars, input int length);
    string text = "";
    for (int i = 0; i < length && i < 30; i++) begin
      text = {text, string'(chars[8*i +: 8])};
    end
    return text;
  endfunction

  // Beat check, on the cycle that cand_ready takes it
  task automatic check_beat();
    logic [271:0] want = beats[taken_beats];
    logic [4:0]   length = want[247:243];

    if (taken_beats >= sizes[1]) begin
      fail("line-end beat after the last line");
      return;
    end
    if (cand_line !== want[251:248] || cand_tile !== want[269:254] || line_end_tile_end !== want[253]) begin
      fail($sformatf("beat %0d is line %0d of tile %0d (tile end %b), expected line %0d of tile %0d (%b)",
                     taken_beats, cand_line, cand_tile, line_end_tile_end, want[251:248], want[269:254],
                     want[253]));
    end
    if (cand_valid !== want[252]) begin
      fail($sformatf("candidate %s on line %0d of tile %0d, expected %s", cand_valid ? "given" : "missing",
                     want[251:248], want[269:254], want[252] ? text_of(want[239:0], length) : "none"));
    end else if (want[252] && (cand_symbology !== want[242:240] || cand_length !== length
                               || cand_chars !== want[239:0])) begin
      fail($sformatf("candidate %0d \"%s\" on line %0d of tile %0d, expected %0d \"%s\"", cand_symbology,
                     text_of(cand_chars, cand_length), want[251:248], want[269:254], want[242:240],
                     text_of(want[239:0], length)));
    end else if (want[252] && cand_gs1 !== 1'b0) begin
      fail($sformatf("candidate on line %0d of tile %0d has GS1-128 mark %b, expected 0", want[251:248],
                     want[269:254], cand_gs1));
    end
    candidates += int'(cand_valid === 1'b1);
    taken_beats++;
  endtask

  // Anything may sit on the element inputs while elem_ready is 0
  task automatic drive_junk(input bit valid);
    elem_valid <= valid;
    elem_colour <= 1'($urandom);
    elem_width <= 15'($urandom);
    elem_first <= 1'($urandom);
    elem_last <= 1'($urandom);
    elem_empty <= 1'($urandom);
    elem_line <= 4'($urandom);
    elem_tile <= 16'($urandom);
    elem_tile_end <= 1'($urandom);
  endtask

  function automatic int wait_length();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return 0;
      4, 5, 6: return $urandom_range(1, 3);
      7, 8: return $urandom_range(4, hold_cycles / 4 + 4);
      default: return $urandom_range(hold_cycles / 4, hold_cycles);
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("lines=%s", lines)) begin
      $fatal(1, "i2of5: +lines=FOLDER missing");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 40;
    $readmemh({lines, "/sizes.hex"}, sizes);
    $readmemh({lines, "/elements.hex"}, elements, 0, sizes[0] - 1);
    $readmemh({lines, "/beats.hex"}, beats, 0, sizes[1] - 1);
    symbology_enable = sizes[2][5:0];

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    while (taken_beats < sizes[1] && cycle < 40 * sizes[0] + 10000) begin
      @(negedge clk);
      cycle++;

      // line-end beat
      if (line_end) begin
        held_cycles++;
        if (wait_left == 0) begin
          cand_ready <= 1'b1;
          check_beat();
          wait_left = wait_length();
        end else begin
          cand_ready <= 1'b0;
          wait_left--;
        end
      end else begin
        cand_ready <= 1'($urandom);
      end

      // element source
      if (!elem_ready) begin
        automatic bit offer = 1'($urandom);
        drive_junk(offer);
        junk_offered += int'(offer);
      end else if (sent < sizes[0] && $urandom_range(0, 99) >= gap_percent) begin
        {elem_tile_end, elem_tile, elem_line, elem_empty, elem_last, elem_first, elem_colour, elem_width}
            <= elements[sent];
        elem_valid <= 1'b1;
        sent++;
      end else begin
        drive_junk(1'b0);
      end
    end

    @(negedge clk);
    cand_ready <= 1'b0;
    drive_junk(1'b0);
    repeat (10) @(negedge clk);

    if (taken_beats != sizes[1]) begin
      fail($sformatf("%0d line-end beats of %0d lines", taken_beats, sizes[1]));
    end
    if (line_end || decoder_active) begin
      fail("decoder still busy after the last beat");
    end
    if (errors != 0) begin
      $display("i2of5 bench failed: %0d errors", errors);
      $fatal(1);
    end
    $display("i2of5 bench passed: %0d lines, %0d candidates, %0d cycles held on the beat, %0d junk offers",
             taken_beats, candidates, held_cycles, junk_offered);
    $finish;
  end

endmodule
