// AHB-Lite register file on hclk. Every transfer completes with no wait state: the address phase is
// registered, a write lands at the end of its data phase and a read is muxed from the registered
// address. hresetn is the synchronous reset, so a transfer in the first cycle after it is served.
module bcr_ahb_regs (
  input  logic                hclk,
  input  logic                hresetn,

  // AHB-Lite slave
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,
  output logic                irq,

  // configuration to the core
  output logic [14:0]         config_data,
  output logic                config_write,

  // status from the core
  input  logic                core_in_reset,
  input  logic [81:0]         status_data,
  input  logic [2:0]          status_events
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_EDGE_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDRESS_SYMBOLOGY_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_TILE_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_RESULT_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_ERROR_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_OVERFLOW_COUNT = 10'h007;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h008;
  localparam logic [9:0] ADDRESS_ID = 10'h009;
  localparam logic [31:0] ID_VALUE = 32'h0BC2_0001;

  logic hrst;

  assign hrst = !hresetn;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       write_phase;
  logic       read_phase;
  logic [9:0] phase_address;
  logic [3:0] phase_strobe;
  logic [3:0] strobe;
  logic       transfer;

  assign transfer = hsel & hready & htrans[1];

  always_comb begin
    case (hsize[1:0])
      2'd0: strobe = 4'b0001 << haddr[1:0];
      2'd1: strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      write_phase <= transfer & hwrite;
      read_phase <= transfer & !hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_address <= haddr[11:2];
      phase_strobe <= strobe;
    end
  end

  // data phase write
  logic [31:0] write_mask;
  logic        write_ctrl;
  logic        write_edge_threshold;
  logic        write_symbology_enable;
  logic        write_irq_status;

  assign write_mask = {{8{phase_strobe[3]}}, {8{phase_strobe[2]}}, {8{phase_strobe[1]}}, {8{phase_strobe[0]}}};
  assign write_ctrl = write_phase & (phase_address == ADDRESS_CTRL);
  assign write_edge_threshold = write_phase & (phase_address == ADDRESS_EDGE_THRESHOLD);
  assign write_symbology_enable = write_phase & (phase_address == ADDRESS_SYMBOLOGY_ENABLE);
  assign write_irq_status = write_phase & (phase_address == ADDRESS_IRQ_STATUS);

  // configuration registers
  logic [1:0] ctrl;
  logic [7:0] edge_threshold;
  logic [5:0] symbology_enable;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ctrl <= 2'b01;
      edge_threshold <= 8'h10;
      symbology_enable <= 6'h3F;
    end else begin
      if (write_ctrl) begin
        ctrl <= (ctrl & ~write_mask[1:0]) | (hwdata[1:0] & write_mask[1:0]);
      end
      if (write_edge_threshold) begin
        edge_threshold <= (edge_threshold & ~write_mask[7:0]) | (hwdata[7:0] & write_mask[7:0]);
      end
      if (write_symbology_enable) begin
        symbology_enable <= (symbology_enable & ~write_mask[5:0]) | (hwdata[5:0] & write_mask[5:0]);
      end
    end
  end

  // The crossing marks the core's configuration stale at the edge where the write lands.
  assign config_write = write_ctrl | write_edge_threshold | write_symbology_enable;

  assign config_data = {symbology_enable, edge_threshold, ctrl[0]};

  // interrupt status, where a new event wins over a clear in the same cycle
  logic [2:0] irq_status;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~(hwdata[2:0] & write_mask[2:0])) | status_events;
    end else begin
      irq_status <= irq_status | status_events;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq <= 1'b0;
    end else begin
      irq <= ctrl[1] & (irq_status != 3'd0);
    end
  end

  // data phase read
  always_comb begin
    hrdata = '0;
    if (read_phase) begin
      case (phase_address)
        ADDRESS_CTRL: hrdata = {30'd0, ctrl};
        ADDRESS_EDGE_THRESHOLD: hrdata = {24'd0, edge_threshold};
        ADDRESS_SYMBOLOGY_ENABLE: hrdata = {26'd0, symbology_enable};
        ADDRESS_STATUS: hrdata = {29'd0, status_data[81], status_data[80], core_in_reset};
        ADDRESS_TILE_COUNT: hrdata = {16'd0, status_data[15:0]};
        ADDRESS_RESULT_COUNT: hrdata = {16'd0, status_data[31:16]};
        ADDRESS_ERROR_COUNT: hrdata = {16'd0, status_data[47:32]};
        ADDRESS_OVERFLOW_COUNT: hrdata = {status_data[79:64], status_data[63:48]};
        ADDRESS_IRQ_STATUS: hrdata = {29'd0, irq_status};
        ADDRESS_ID: hrdata = ID_VALUE;
        default: hrdata = '0;
      endcase
    end
  end

endmodule
