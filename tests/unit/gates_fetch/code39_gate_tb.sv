// Unit testbench of the Code 39 decoder behind its clock gate (bcr_code39_slot)
module code39_gate_tb;

  localparam int MAX_ELEMENTS = 1024;
  localparam int MAX_LINES = 16;

  logic clk = 1'b0;

  initial forever #0.5 clk = !clk;

  // vectors
  logic [63:0]  elements [MAX_ELEMENTS + 1];
  logic [255:0] beats [MAX_LINES + 1];
  string        vectors;
  int           element_count;
  int           line_count;

  // slot ports
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         elem_valid = 1'b0;
  logic         elem_ready;
  logic [63:0]  elem_word = '0;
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

  bcr_code39_slot u_slot (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .symbology_enable (6'h3f),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_colour      (elem_word[15]),
    .elem_width       (elem_word[14:0]),
    .elem_first       (elem_word[16]),
    .elem_last        (elem_word[17]),
    .elem_empty       (elem_word[18]),
    .elem_line        (elem_word[22:19]),
    .elem_tile        (elem_word[38:23]),
    .elem_tile_end    (elem_word[39]),
    .line_end         (line_end),
    .cand_valid       (cand_valid),
    .line_end_tile_end(line_end_tile_end),
    .cand_ready       (cand_ready),
    .cand_symbology   (cand_symbology),
    .cand_length      (cand_length),
    .cand_chars       (cand_chars),
    .cand_gs1         (cand_gs1),
    .cand_line        (cand_line),
    .cand_tile        (cand_tile),
    .decoder_active   (decoder_active)
  );

  logic decoder_clk;

  assign decoder_clk = u_slot.decoder_clk;

  // phases of the run
  typedef enum int {RESET, IDLE_BEFORE, DECODE, IDLE_AFTER, SHIFT, IDLE_LAST, PHASES} phase_t;

  const string phase_name [PHASES] = '{"reset", "idle before the lines", "decoding",
                                       "idle after the lines", "scan shift", "idle after the shift"};

  phase_t phase = RESET;
  int     cycles [PHASES];
  int     enabled [PHASES];
  int     pulses [PHASES];
  int     errors = 0;

  // The latch of the gate follows its enable while clk is low, and every input settles 100 ps after
  // the rising edge, so the enable seen at the falling edge decides the next pulse.
  always @(negedge clk) begin
    cycles[phase]++;
    if (decoder_active | rst | scan_en) begin
      enabled[phase]++;
    end
  end

  always @(posedge decoder_clk) begin
    pulses[phase]++;
  end

  // candidate beats against the model
  int beat_count = 0;
  int candidates = 0;

  always @(negedge clk) begin
    if (!rst && line_end && cand_ready) begin
      automatic logic [255:0] want = beats[1 + beat_count];
      if (beat_count >= line_count) begin
        errors++;
        $display("code39 gate: beat %0d for line %0d, beyond the %0d lines sent", beat_count, cand_line,
                 line_count);
      end else if (cand_line != want[251:248] || cand_valid != want[252] ||
                   line_end_tile_end != want[253] ||
                   (cand_valid && (cand_symbology != 3'd4 || cand_length != want[247:243] ||
                                   cand_chars != want[239:0] || cand_gs1 != 1'b0))) begin
        errors++;
        $display("code39 gate: line %0d beat valid %0b length %0d mark %0b chars %h, model %h", cand_line,
                 cand_valid, cand_length, cand_gs1, cand_chars, want);
      end
      beat_count++;
      candidates += int'(cand_valid);
    end
  end

  // one cycle of stimulus, 100 ps after the rising edge like a register's outputs
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 4) begin
      next_cycle();
      quiet = decoder_active ? 0 : quiet + 1;
    end
  endtask

  task automatic hold(phase_t next_phase, bit next_scan_en, int length);
    phase = next_phase;
    scan_en = next_scan_en;
    repeat (length) next_cycle();
  endtask

  // Elements go in with random gaps, and the candidate beats are taken with random back-pressure.
  // A transfer is elem_valid itself, as the front end drives it in the engine.
  task automatic send_lines();
    int position = 0;
    phase = DECODE;
    while (position < element_count || beat_count < line_count) begin
      if (elem_valid) begin
        position++;
      end
      elem_valid = position < element_count && elem_ready && $urandom_range(9) != 0;
      elem_word = elements[1 + (position < element_count ? position : 0)];
      cand_ready = $urandom_range(3) != 0;
      next_cycle();
    end
    elem_valid = 1'b0;
    cand_ready = 1'b0;
    wait_idle();
  endtask

  task automatic compare(string what, int counted, int expected, string meaning);
    $display("code39 gate: %s: %0d, %s %0d", what, counted, meaning, expected);
    if (counted != expected) begin
      errors++;
      $display("code39 gate: %s differ: %0d counted, %0d expected", what, counted, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "code39 gate bench failed: no +vectors");
    end
    $readmemh({vectors, "/elements.hex"}, elements);
    $readmemh({vectors, "/beats.hex"}, beats);
    element_count = int'(elements[0]);
    line_count = int'(beats[0]);

    // reset, then the four phases in function mode around one shift stretch
    repeat (4) next_cycle();
    rst = 1'b0;
    wait_idle();
    hold(IDLE_BEFORE, 1'b0, 300);
    send_lines();
    hold(IDLE_AFTER, 1'b0, 300);
    hold(SHIFT, 1'b1, 200);
    hold(IDLE_LAST, 1'b0, 300);
    @(negedge clk);

    for (int p = IDLE_BEFORE; p < PHASES; p++) begin
      $display("code39 gate: %s, %0d cycles, %0d with the gate enabled, %0d clock pulses", phase_name[p],
               cycles[p], enabled[p], pulses[p]);
    end
    compare("idle clock pulses with scan_en 0", pulses[IDLE_BEFORE] + pulses[IDLE_AFTER] + pulses[IDLE_LAST],
            0, "expected");
    compare("clock pulses while decoding", pulses[DECODE], enabled[DECODE], "enabled cycles");
    compare("clock pulses with scan_en 1", pulses[SHIFT], cycles[SHIFT], "cycles");
    compare("candidate beats", beat_count, line_count, "lines");

    // Idle phases in which the decoder stayed active would count nothing, so they fail too.
    if (enabled[IDLE_BEFORE] + enabled[IDLE_AFTER] + enabled[IDLE_LAST] != 0 || enabled[DECODE] == 0) begin
      errors++;
      $display("code39 gate: the decoder was active while idle, or never active while decoding");
    end

    if (errors != 0) begin
      $fatal(1, "code39 gate bench failed: %0d errors", errors);
    end
    $display("code39 gate bench passed: %0d lines, %0d candidates, no clock pulse while idle", line_count,
             candidates);
    $finish;
  end

  // time-out
  initial begin
    #1ms;
    $fatal(1, "code39 gate bench failed: time-out");
  end

endmodule
