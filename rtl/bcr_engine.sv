// Scanline barcode decode engine
module bcr_engine
  import bcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // tile link
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic        tile_first,
  input  logic [63:0] tile_data,
  input  logic [9:0]  tile_angle,
  input  logic [7:0]  tile_pitch,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_first,
  output logic        res_last,
  output logic [63:0] res_data,

  // AHB-Lite
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched into the netlist, which then drives scan_out with scan_mode AND each tail.
  assign scan_out = 8'b0;

  // resets
  logic rst_early;
  logic rst;

  bcr_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst_early(rst_early),
    .rst      (rst)
  );

  // register file and crossings
  logic [14:0] config_data;
  logic        config_write;
  logic        core_in_reset;
  logic [81:0] status_data;
  logic [2:0]  status_events;
  logic [14:0] core_config;
  logic        core_configured;
  logic        config_waiting;
  logic        config_changing;
  logic        register_enable;
  logic        engine_idle;
  logic [81:0] core_status;
  logic [2:0]  core_events;

  bcr_ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .config_data  (config_data),
    .config_write (config_write),
    .core_in_reset(core_in_reset),
    .status_data  (status_data),
    .status_events(status_events)
  );

  bcr_cdc u_cdc (
    .hclk           (hclk),
    .hrst           (!hresetn),
    .config_data    (config_data),
    .config_write   (config_write),
    .core_in_reset  (core_in_reset),
    .status_data    (status_data),
    .status_events  (status_events),
    .clk            (clk),
    .rst            (rst),
    .engine_idle    (engine_idle),
    .core_config    (core_config),
    .core_configured(core_configured),
    .config_waiting (config_waiting),
    .config_changing(config_changing),
    .register_enable(register_enable),
    .core_status    (core_status),
    .core_events    (core_events)
  );

  logic       config_enable;
  logic [7:0] edge_threshold_min;
  logic [5:0] symbology_enable;

  assign config_enable = core_config[0];
  assign edge_threshold_min = core_config[8:1];
  assign symbology_enable = core_config[14:9];

  // tile receiver
  logic        accept_enable;
  logic        tile_open;
  logic        store_write;
  logic [2:0]  store_bank;
  logic [7:0]  store_address;
  logic [63:0] store_data;
  logic [9:0]  tile_angle_q;
  logic [7:0]  tile_pitch_q;
  logic        tile_loaded;
  logic [15:0] tile_count;
  logic [15:0] error_count;
  logic        error_event;

  bcr_tile_rx u_tile_rx (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_first   (tile_first),
    .tile_data    (tile_data),
    .tile_angle   (tile_angle),
    .tile_pitch   (tile_pitch),
    .accept_enable(accept_enable),
    .link_enable  (core_configured & config_enable & register_enable),
    .start_enable (core_configured & !config_waiting & !config_changing),
    .tile_open    (tile_open),
    .store_write  (store_write),
    .store_bank   (store_bank),
    .store_address(store_address),
    .store_data   (store_data),
    .tile_angle_q (tile_angle_q),
    .tile_pitch_q (tile_pitch_q),
    .tile_loaded  (tile_loaded),
    .tile_count   (tile_count),
    .error_count  (error_count),
    .error_event  (error_event)
  );

  // tile store, bank arbiter and read crossbar
  logic [LANES-1:0][1:0]       fetch_request;
  logic [LANES-1:0][1:0][2:0]  fetch_bank;
  logic [LANES-1:0][1:0][7:0]  fetch_address;
  logic [LANES-1:0][1:0]       fetch_grant;
  logic [LANES-1:0][1:0][63:0] fetch_data;
  logic [LANES-1:0][1:0]       fetch_data_valid;
  logic [7:0]                  bank_read;
  logic [7:0][7:0]             bank_read_address;
  logic [7:0][63:0]            bank_read_data;
  logic [LANES-1:0][1:0][2:0]  route_bank;
  logic [LANES-1:0][1:0]       route_valid;

  bcr_tile_store u_tile_store (
    .clk              (clk),
    .scan_en          (scan_en),
    .store_write      (store_write),
    .store_bank       (store_bank),
    .store_address    (store_address),
    .store_data       (store_data),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data   (bank_read_data)
  );

  bcr_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst              (rst),
    .fetch_request    (fetch_request),
    .fetch_bank       (fetch_bank),
    .fetch_address    (fetch_address),
    .fetch_grant      (fetch_grant),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .route_bank       (route_bank),
    .route_valid      (route_valid)
  );

  bcr_read_xbar u_read_xbar (
    .clk             (clk),
    .rst             (rst),
    .bank_read_data  (bank_read_data),
    .route_bank      (route_bank),
    .route_valid     (route_valid),
    .fetch_data      (fetch_data),
    .fetch_data_valid(fetch_data_valid)
  );

  // sequencer
  logic [LANES-1:0]       line_start;
  logic signed [19:0]     line_start_x;
  logic signed [19:0]     line_start_y;
  logic signed [11:0]     line_step_x;
  logic signed [11:0]     line_step_y;
  logic                   line_list;
  logic [LANES-1:0]       line_done;
  logic [LANES-1:0][7:0]  line_records;
  logic [LANES-1:0]       line_overflow;
  logic [LANES-1:0]       lane_reading;
  logic                   batch_ready;
  logic                   batch_list;
  logic [LANES-1:0]       batch_lines;
  logic [LANES-1:0][7:0]  batch_records;
  logic [LANES-1:0][3:0]  batch_line;
  logic [15:0]            batch_tile;
  logic                   batch_tile_end;
  logic                   list_released;
  logic                   list_released_index;
  logic                   tile_busy;
  logic [15:0]            overflow_count;
  logic                   overflow_event;

  // decoder outputs, decoder i = 4 * direction + symbology slot
  logic [7:0]             decoder_elem_ready;
  logic [7:0]             decoder_line_end;
  logic [7:0]             decoder_cand_valid;
  logic [7:0]             decoder_tile_end;
  logic [7:0]             decoder_cand_ready;
  logic [7:0][2:0]        decoder_symbology;
  logic [7:0][4:0]        decoder_length;
  logic [7:0][239:0]      decoder_chars;
  logic [7:0]             decoder_gs1;
  logic [7:0][3:0]        decoder_line;
  logic [7:0][15:0]       decoder_tile;
  logic [7:0]             decoder_active;

  bcr_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .tile_loaded        (tile_loaded),
    .tile_angle         (tile_angle_q),
    .tile_pitch         (tile_pitch_q),
    .accept_enable      (accept_enable),
    .line_start         (line_start),
    .line_start_x       (line_start_x),
    .line_start_y       (line_start_y),
    .line_step_x        (line_step_x),
    .line_step_y        (line_step_y),
    .line_list          (line_list),
    .line_done          (line_done),
    .line_records       (line_records),
    .line_overflow      (line_overflow),
    .lane_reading       (lane_reading),
    .batch_ready        (batch_ready),
    .batch_list         (batch_list),
    .batch_lines        (batch_lines),
    .batch_records      (batch_records),
    .batch_line         (batch_line),
    .batch_tile         (batch_tile),
    .batch_tile_end     (batch_tile_end),
    .list_released      (list_released),
    .list_released_index(list_released_index),
    .decoder_line_end   (decoder_line_end),
    .decoder_line_taken (decoder_cand_ready),
    .decoder_tile_end   (decoder_tile_end),
    .decoder_line       (decoder_line),
    .tile_busy          (tile_busy),
    .overflow_count     (overflow_count),
    .overflow_event     (overflow_event)
  );

  assign engine_idle = !tile_busy & !tile_open;

  // lanes, each on its own gated clock
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       edge_write_valid;
  logic [LANES-1:0][7:0]  edge_write_address;
  logic [LANES-1:0][31:0] edge_write_data;
  logic [LANES-1:0]       edge_write_list;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bcr_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (lane_active[k]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[k])
    );

    bcr_lane #(
      .LANE(k)
    ) u_lane (
      .clk               (lane_clk[k]),
      .rst               (rst),
      .edge_threshold_min(edge_threshold_min),
      .line_start        (line_start[k]),
      .line_start_x      (line_start_x),
      .line_start_y      (line_start_y),
      .line_step_x       (line_step_x),
      .line_step_y       (line_step_y),
      .line_list         (line_list),
      .line_done         (line_done[k]),
      .line_records      (line_records[k]),
      .line_overflow     (line_overflow[k]),
      .lane_reading      (lane_reading[k]),
      .fetch_request     (fetch_request[k]),
      .fetch_bank        (fetch_bank[k]),
      .fetch_address     (fetch_address[k]),
      .fetch_grant       (fetch_grant[k]),
      .fetch_data        (fetch_data[k]),
      .fetch_data_valid  (fetch_data_valid[k]),
      .edge_write_valid  (edge_write_valid[k]),
      .edge_write_address(edge_write_address[k]),
      .edge_write_data   (edge_write_data[k]),
      .edge_write_list   (edge_write_list[k]),
      .lane_active       (lane_active[k])
    );
  end

  // edge store
  logic [1:0]       elem_valid;
  logic [1:0]       elem_ready;
  logic [1:0]       elem_colour;
  logic [1:0][14:0] elem_width;
  logic [1:0]       elem_first;
  logic [1:0]       elem_last;
  logic [1:0]       elem_empty;
  logic [1:0][3:0]  elem_line;
  logic [1:0][15:0] elem_tile;
  logic [1:0]       elem_tile_end;

  bcr_edge_store u_edge_store (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst                (rst),
    .edge_write_valid   (edge_write_valid),
    .edge_write_address (edge_write_address),
    .edge_write_data    (edge_write_data),
    .edge_write_list    (edge_write_list),
    .batch_ready        (batch_ready),
    .batch_list         (batch_list),
    .batch_lines        (batch_lines),
    .batch_records      (batch_records),
    .batch_line         (batch_line),
    .batch_tile         (batch_tile),
    .batch_tile_end     (batch_tile_end),
    .list_released      (list_released),
    .list_released_index(list_released_index),
    .elem_valid         (elem_valid),
    .elem_ready         (elem_ready),
    .elem_colour        (elem_colour),
    .elem_width         (elem_width),
    .elem_first         (elem_first),
    .elem_last          (elem_last),
    .elem_empty         (elem_empty),
    .elem_line          (elem_line),
    .elem_tile          (elem_tile),
    .elem_tile_end      (elem_tile_end)
  );

  // Decoders, one set per reading direction. Each gate also opens during rst, so the decoders'
  // synchronous reset takes effect whatever their own enables hold.
  logic [7:0] decoder_clk;
  logic [1:0] elem_transfer;

  // A decoder takes an element whenever its valid is 1 and it is not stalled, so every decoder of a
  // set sees the transfer, never the raw stream valid, or it would take an element twice while a
  // sibling stalls.
  for (genvar d = 0; d < 2; d++) begin : g_direction
    assign elem_ready[d] = &decoder_elem_ready[4*d+3:4*d];
    assign elem_transfer[d] = elem_valid[d] & elem_ready[d];

    bcr_clock_gate u_gate_ean (
      .clk        (clk),
      .enable     (decoder_active[4*d] | rst),
      .test_enable(scan_en),
      .gated_clk  (decoder_clk[4*d])
    );

    bcr_dec_ean u_dec_ean (
      .clk              (decoder_clk[4*d]),
      .rst              (rst),
      .symbology_enable (symbology_enable),
      .elem_valid       (elem_transfer[d]),
      .elem_ready       (decoder_elem_ready[4*d]),
      .elem_colour      (elem_colour[d]),
      .elem_width       (elem_width[d]),
      .elem_first       (elem_first[d]),
      .elem_last        (elem_last[d]),
      .elem_empty       (elem_empty[d]),
      .elem_line        (elem_line[d]),
      .elem_tile        (elem_tile[d]),
      .elem_tile_end    (elem_tile_end[d]),
      .line_end         (decoder_line_end[4*d]),
      .cand_valid       (decoder_cand_valid[4*d]),
      .line_end_tile_end(decoder_tile_end[4*d]),
      .cand_ready       (decoder_cand_ready[4*d]),
      .cand_symbology   (decoder_symbology[4*d]),
      .cand_length      (decoder_length[4*d]),
      .cand_chars       (decoder_chars[4*d]),
      .cand_gs1         (decoder_gs1[4*d]),
      .cand_line        (decoder_line[4*d]),
      .cand_tile        (decoder_tile[4*d]),
      .decoder_active   (decoder_active[4*d])
    );

    bcr_clock_gate u_gate_code128 (
      .clk        (clk),
      .enable     (decoder_active[4*d+1] | rst),
      .test_enable(scan_en),
      .gated_clk  (decoder_clk[4*d+1])
    );

    bcr_dec_code128 u_dec_code128 (
      .clk              (decoder_clk[4*d+1]),
      .rst              (rst),
      .symbology_enable (symbology_enable),
      .elem_valid       (elem_transfer[d]),
      .elem_ready       (decoder_elem_ready[4*d+1]),
      .elem_colour      (elem_colour[d]),
      .elem_width       (elem_width[d]),
      .elem_first       (elem_first[d]),
      .elem_last        (elem_last[d]),
      .elem_empty       (elem_empty[d]),
      .elem_line        (elem_line[d]),
      .elem_tile        (elem_tile[d]),
      .elem_tile_end    (elem_tile_end[d]),
      .line_end         (decoder_line_end[4*d+1]),
      .cand_valid       (decoder_cand_valid[4*d+1]),
      .line_end_tile_end(decoder_tile_end[4*d+1]),
      .cand_ready       (decoder_cand_ready[4*d+1]),
      .cand_symbology   (decoder_symbology[4*d+1]),
      .cand_length      (decoder_length[4*d+1]),
      .cand_chars       (decoder_chars[4*d+1]),
      .cand_gs1         (decoder_gs1[4*d+1]),
      .cand_line        (decoder_line[4*d+1]),
      .cand_tile        (decoder_tile[4*d+1]),
      .decoder_active   (decoder_active[4*d+1])
    );

    bcr_clock_gate u_gate_code39 (
      .clk        (clk),
      .enable     (decoder_active[4*d+2] | rst),
      .test_enable(scan_en),
      .gated_clk  (decoder_clk[4*d+2])
    );

    bcr_dec_code39 u_dec_code39 (
      .clk              (decoder_clk[4*d+2]),
      .rst              (rst),
      .symbology_enable (symbology_enable),
      .elem_valid       (elem_transfer[d]),
      .elem_ready       (decoder_elem_ready[4*d+2]),
      .elem_colour      (elem_colour[d]),
      .elem_width       (elem_width[d]),
      .elem_first       (elem_first[d]),
      .elem_last        (elem_last[d]),
      .elem_empty       (elem_empty[d]),
      .elem_line        (elem_line[d]),
      .elem_tile        (elem_tile[d]),
      .elem_tile_end    (elem_tile_end[d]),
      .line_end         (decoder_line_end[4*d+2]),
      .cand_valid       (decoder_cand_valid[4*d+2]),
      .line_end_tile_end(decoder_tile_end[4*d+2]),
      .cand_ready       (decoder_cand_ready[4*d+2]),
      .cand_symbology   (decoder_symbology[4*d+2]),
      .cand_length      (decoder_length[4*d+2]),
      .cand_chars       (decoder_chars[4*d+2]),
      .cand_gs1         (decoder_gs1[4*d+2]),
      .cand_line        (decoder_line[4*d+2]),
      .cand_tile        (decoder_tile[4*d+2]),
      .decoder_active   (decoder_active[4*d+2])
    );

    bcr_clock_gate u_gate_i2of5 (
      .clk        (clk),
      .enable     (decoder_active[4*d+3] | rst),
      .test_enable(scan_en),
      .gated_clk  (decoder_clk[4*d+3])
    );

    bcr_dec_i2of5 u_dec_i2of5 (
      .clk              (decoder_clk[4*d+3]),
      .rst              (rst),
      .symbology_enable (symbology_enable),
      .elem_valid       (elem_transfer[d]),
      .elem_ready       (decoder_elem_ready[4*d+3]),
      .elem_colour      (elem_colour[d]),
      .elem_width       (elem_width[d]),
      .elem_first       (elem_first[d]),
      .elem_last        (elem_last[d]),
      .elem_empty       (elem_empty[d]),
      .elem_line        (elem_line[d]),
      .elem_tile        (elem_tile[d]),
      .elem_tile_end    (elem_tile_end[d]),
      .line_end         (decoder_line_end[4*d+3]),
      .cand_valid       (decoder_cand_valid[4*d+3]),
      .line_end_tile_end(decoder_tile_end[4*d+3]),
      .cand_ready       (decoder_cand_ready[4*d+3]),
      .cand_symbology   (decoder_symbology[4*d+3]),
      .cand_length      (decoder_length[4*d+3]),
      .cand_chars       (decoder_chars[4*d+3]),
      .cand_gs1         (decoder_gs1[4*d+3]),
      .cand_line        (decoder_line[4*d+3]),
      .cand_tile        (decoder_tile[4*d+3]),
      .decoder_active   (decoder_active[4*d+3])
    );
  end

  // vote unit on its own gated clock
  logic         vote_clk;
  logic         vote_active;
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

  bcr_clock_gate u_gate_vote (
    .clk        (clk),
    .enable     (vote_active | rst),
    .test_enable(scan_en),
    .gated_clk  (vote_clk)
  );

  bcr_vote u_vote (
    .clk              (vote_clk),
    .rst              (rst),
    .line_end         (decoder_line_end),
    .cand_valid       (decoder_cand_valid),
    .line_end_tile_end(decoder_tile_end),
    .cand_ready       (decoder_cand_ready),
    .cand_symbology   (decoder_symbology),
    .cand_length      (decoder_length),
    .cand_chars       (decoder_chars),
    .cand_gs1         (decoder_gs1),
    .cand_line        (decoder_line),
    .cand_tile        (decoder_tile),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_tile      (result_tile),
    .result_symbology (result_symbology),
    .result_length    (result_length),
    .result_line_mask (result_line_mask),
    .result_chars     (result_chars),
    .result_gs1       (result_gs1),
    .result_count     (result_count),
    .dropped_count    (dropped_count),
    .result_event     (result_event),
    .drop_event       (drop_event),
    .vote_active      (vote_active)
  );

  // result transmitter
  bcr_result_tx u_result_tx (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_tile     (result_tile),
    .result_symbology(result_symbology),
    .result_length   (result_length),
    .result_line_mask(result_line_mask),
    .result_chars    (result_chars),
    .result_gs1      (result_gs1),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_first       (res_first),
    .res_last        (res_last),
    .res_data        (res_data)
  );

  // status to the register file
  assign core_status = {tile_busy, core_configured, dropped_count, overflow_count, error_count, result_count,
                        tile_count};
  assign core_events = {overflow_event | drop_event, error_event, result_event};

endmodule
