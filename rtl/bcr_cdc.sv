// Crossings between the register file (hclk) and the core (clk). The configuration goes to the core
// after every configuration write, after hrst and whenever the core asks for it with
// config_request, which rst sets and a capture clears. The core holds a captured configuration
// until no tile is in the engine, then applies it, so every tile runs under one configuration.
// Status and counters go the other way in a continuous series of snapshots, and the events since
// the previous snapshot travel with each one.
module bcr_cdc #(
  parameter int CONFIG_W = 15,
  parameter int STATUS_W = 82
) (
  // register file side
  input  logic                hclk,
  input  logic                hrst,
  input  logic [CONFIG_W-1:0] config_data,
  input  logic                config_write,
  output logic                core_in_reset,
  output logic [STATUS_W-1:0] status_data,
  output logic [2:0]          status_events,

  // core side
  input  logic                clk,
  input  logic                rst,
  input  logic                engine_idle,
  output logic [CONFIG_W-1:0] core_config,
  output logic                core_configured,
  output logic                config_waiting,
  output logic                config_changing,
  output logic                register_enable,
  input  logic [STATUS_W-1:0] core_status,
  input  logic [2:0]          core_events
);

  // configuration requests on the hclk side
  logic                config_request;
  logic                config_request_sync;
  logic                config_pending;
  logic                config_sent;
  logic                config_busy;
  logic                config_stale;
  logic [CONFIG_W-1:0] config_captured_data;
  logic                config_captured;

  bcr_sync u_sync_config_request (
    .clk     (hclk),
    .data_in (config_request),
    .data_out(config_request_sync)
  );

  always_ff @(posedge hclk) begin
    if (hrst) begin
      config_pending <= 1'b1;
    end else if (config_write | config_request_sync) begin
      config_pending <= 1'b1;
    end else if (config_sent) begin
      config_pending <= 1'b0;
    end
  end

  bcr_cdc_channel #(
    .WIDTH        (CONFIG_W),
    .SETTLE_CYCLES(8)
  ) u_config (
    .source_clk      (hclk),
    .source_rst      (hrst),
    .send            (config_pending),
    .source_data     (config_data),
    .sent            (config_sent),
    .busy            (config_busy),
    .destination_clk (clk),
    .destination_data(config_captured_data),
    .captured        (config_captured)
  );

  // A write makes the core's configuration stale at once, and this level reaches the core through a
  // plain synchronizer long before the handshake does, so the link stops within a few clk cycles of the
  // write. It falls only after the handshake that carries the written values has completed, by which
  // time the core has captured them and holds config_waiting instead.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      config_stale <= 1'b1;
    end else if (config_write) begin
      config_stale <= 1'b1;
    end else if (!config_pending & !config_busy) begin
      config_stale <= 1'b0;
    end
  end

  bcr_sync u_sync_config_stale (
    .clk     (clk),
    .data_in (config_stale),
    .data_out(config_changing)
  );

  // CTRL.enable as the register file holds it, so that a write that clears it closes the link at once
  bcr_sync u_sync_register_enable (
    .clk     (clk),
    .data_in (config_data[0]),
    .data_out(register_enable)
  );

  // core side: capture, then apply at a tile boundary
  logic [CONFIG_W-1:0] config_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_request <= 1'b1;
    end else if (config_captured) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_captured) begin
      config_next <= config_captured_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_waiting <= 1'b0;
      core_configured <= 1'b0;
    end else if (config_captured) begin
      config_waiting <= 1'b1;
    end else if (config_waiting & engine_idle) begin
      config_waiting <= 1'b0;
      core_configured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_config <= '0;
    end else if (config_waiting & engine_idle & !config_captured) begin
      core_config <= config_next;
    end
  end

  // status snapshots, with the events since the previous one
  logic [2:0]          events_pending;
  logic                status_sent;
  logic [STATUS_W+2:0] status_captured_data;
  logic                status_captured;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_pending <= '0;
    end else if (status_sent) begin
      events_pending <= core_events;
    end else begin
      events_pending <= events_pending | core_events;
    end
  end

  bcr_cdc_channel #(
    .WIDTH        (STATUS_W + 3),
    .SETTLE_CYCLES(24)
  ) u_status (
    .source_clk      (clk),
    .source_rst      (rst),
    .send            (1'b1),
    .source_data     ({events_pending, core_status}),
    .sent            (status_sent),
    .busy            (),
    .destination_clk (hclk),
    .destination_data(status_captured_data),
    .captured        (status_captured)
  );

  // hclk side: the copy reads 0 while the core is in reset
  bcr_sync u_sync_core_reset (
    .clk     (hclk),
    .data_in (rst),
    .data_out(core_in_reset)
  );

  always_ff @(posedge hclk) begin
    if (hrst | core_in_reset) begin
      status_data <= '0;
      status_events <= '0;
    end else if (status_captured) begin
      status_data <= status_captured_data[STATUS_W-1:0];
      status_events <= status_captured_data[STATUS_W+2:STATUS_W];
    end else begin
      status_events <= '0;
    end
  end

endmodule
