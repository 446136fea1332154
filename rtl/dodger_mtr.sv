module dodger_mtr
  import mtr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // APB3
  input  logic                    apb_pclk,
  input  logic                    apb_presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [15:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // array links
  input  logic                    array_north_in_valid,
  input  logic [DATA_BITS-1:0]    array_north_in_data,
  input  logic [STREAM_BITS-1:0]  array_north_in_stream,
  input  logic                    array_north_in_last,
  output logic                    array_north_in_credit,
  output logic [STREAM_BITS-1:0]  array_north_in_credit_stream,
  output logic                    array_north_out_valid,
  output logic [DATA_BITS-1:0]    array_north_out_data,
  output logic [STREAM_BITS-1:0]  array_north_out_stream,
  output logic                    array_north_out_last,
  input  logic                    array_north_out_credit,
  input  logic [STREAM_BITS-1:0]  array_north_out_credit_stream,

  input  logic                    array_east_in_valid,
  input  logic [DATA_BITS-1:0]    array_east_in_data,
  input  logic [STREAM_BITS-1:0]  array_east_in_stream,
  input  logic                    array_east_in_last,
  output logic                    array_east_in_credit,
  output logic [STREAM_BITS-1:0]  array_east_in_credit_stream,
  output logic                    array_east_out_valid,
  output logic [DATA_BITS-1:0]    array_east_out_data,
  output logic [STREAM_BITS-1:0]  array_east_out_stream,
  output logic                    array_east_out_last,
  input  logic                    array_east_out_credit,
  input  logic [STREAM_BITS-1:0]  array_east_out_credit_stream,

  input  logic                    array_south_in_valid,
  input  logic [DATA_BITS-1:0]    array_south_in_data,
  input  logic [STREAM_BITS-1:0]  array_south_in_stream,
  input  logic                    array_south_in_last,
  output logic                    array_south_in_credit,
  output logic [STREAM_BITS-1:0]  array_south_in_credit_stream,
  output logic                    array_south_out_valid,
  output logic [DATA_BITS-1:0]    array_south_out_data,
  output logic [STREAM_BITS-1:0]  array_south_out_stream,
  output logic                    array_south_out_last,
  input  logic                    array_south_out_credit,
  input  logic [STREAM_BITS-1:0]  array_south_out_credit_stream,

  input  logic                    array_west_in_valid,
  input  logic [DATA_BITS-1:0]    array_west_in_data,
  input  logic [STREAM_BITS-1:0]  array_west_in_stream,
  input  logic                    array_west_in_last,
  output logic                    array_west_in_credit,
  output logic [STREAM_BITS-1:0]  array_west_in_credit_stream,
  output logic                    array_west_out_valid,
  output logic [DATA_BITS-1:0]    array_west_out_data,
  output logic [STREAM_BITS-1:0]  array_west_out_stream,
  output logic                    array_west_out_last,
  input  logic                    array_west_out_credit,
  input  logic [STREAM_BITS-1:0]  array_west_out_credit_stream,

  // local tile ports
  input  logic                    local_north_in_valid,
  input  logic [DATA_BITS-1:0]    local_north_in_data,
  input  logic [STREAM_BITS-1:0]  local_north_in_stream,
  input  logic                    local_north_in_last,
  output logic                    local_north_in_credit,
  output logic [STREAM_BITS-1:0]  local_north_in_credit_stream,
  output logic                    local_north_out_valid,
  output logic [DATA_BITS-1:0]    local_north_out_data,
  output logic [STREAM_BITS-1:0]  local_north_out_stream,
  output logic                    local_north_out_last,
  input  logic                    local_north_out_credit,
  input  logic [STREAM_BITS-1:0]  local_north_out_credit_stream,

  input  logic                    local_east_in_valid,
  input  logic [DATA_BITS-1:0]    local_east_in_data,
  input  logic [STREAM_BITS-1:0]  local_east_in_stream,
  input  logic                    local_east_in_last,
  output logic                    local_east_in_credit,
  output logic [STREAM_BITS-1:0]  local_east_in_credit_stream,
  output logic                    local_east_out_valid,
  output logic [DATA_BITS-1:0]    local_east_out_data,
  output logic [STREAM_BITS-1:0]  local_east_out_stream,
  output logic                    local_east_out_last,
  input  logic                    local_east_out_credit,
  input  logic [STREAM_BITS-1:0]  local_east_out_credit_stream,

  input  logic                    local_south_in_valid,
  input  logic [DATA_BITS-1:0]    local_south_in_data,
  input  logic [STREAM_BITS-1:0]  local_south_in_stream,
  input  logic                    local_south_in_last,
  output logic                    local_south_in_credit,
  output logic [STREAM_BITS-1:0]  local_south_in_credit_stream,
  output logic                    local_south_out_valid,
  output logic [DATA_BITS-1:0]    local_south_out_data,
  output logic [STREAM_BITS-1:0]  local_south_out_stream,
  output logic                    local_south_out_last,
  input  logic                    local_south_out_credit,
  input  logic [STREAM_BITS-1:0]  local_south_out_credit_stream,

  input  logic                    local_west_in_valid,
  input  logic [DATA_BITS-1:0]    local_west_in_data,
  input  logic [STREAM_BITS-1:0]  local_west_in_stream,
  input  logic                    local_west_in_last,
  output logic                    local_west_in_credit,
  output logic [STREAM_BITS-1:0]  local_west_in_credit_stream,
  output logic                    local_west_out_valid,
  output logic [DATA_BITS-1:0]    local_west_out_data,
  output logic [STREAM_BITS-1:0]  local_west_out_stream,
  output logic                    local_west_out_last,
  input  logic                    local_west_out_credit,
  input  logic [STREAM_BITS-1:0]  local_west_out_credit_stream
);

  localparam int PARTITIONS = EDGES + 1;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int CROSSBAR = 4;
  localparam int CROSSBAR_SCAN_BASE = EDGES * PORT_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = CROSSBAR_SCAN_BASE + CROSSBAR_SCAN_CHAINS;

  // die pins by router port
  logic [PORTS-1:0]                  pin_in_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]   pin_in_data;
  logic [PORTS-1:0][STREAM_BITS-1:0] pin_in_stream;
  logic [PORTS-1:0]                  pin_in_last;
  logic [PORTS-1:0]                  pin_in_credit;
  logic [PORTS-1:0][STREAM_BITS-1:0] pin_in_credit_stream;
  logic [PORTS-1:0]                  pin_out_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]   pin_out_data;
  logic [PORTS-1:0][STREAM_BITS-1:0] pin_out_stream;
  logic [PORTS-1:0]                  pin_out_last;
  logic [PORTS-1:0]                  pin_out_credit;
  logic [PORTS-1:0][STREAM_BITS-1:0] pin_out_credit_stream;

  // edge band to port partitions
  logic [PORTS-1:0]                  band_in_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]   band_in_data;
  logic [PORTS-1:0][STREAM_BITS-1:0] band_in_stream;
  logic [PORTS-1:0]                  band_in_last;
  logic [PORTS-1:0]                  band_in_credit;
  logic [PORTS-1:0][STREAM_BITS-1:0] band_in_credit_stream;
  logic [PORTS-1:0]                  band_out_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]   band_out_data;
  logic [PORTS-1:0][STREAM_BITS-1:0] band_out_stream;
  logic [PORTS-1:0]                  band_out_last;
  logic [PORTS-1:0]                  band_out_credit;
  logic [PORTS-1:0][STREAM_BITS-1:0] band_out_credit_stream;

  // port partitions to crossbar
  logic [PORTS-1:0]                  xbar_in_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]   xbar_in_data;
  logic [PORTS-1:0][STREAM_BITS-1:0] xbar_in_stream;
  logic [PORTS-1:0]                  xbar_in_last;
  logic [PORTS-1:0][PORTS-1:0]       xbar_in_mask;
  logic [PORTS-1:0]                  xbar_in_retire;
  logic [PORTS-1:0]                  xbar_out_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]   xbar_out_data;
  logic [PORTS-1:0][STREAM_BITS-1:0] xbar_out_stream;
  logic [PORTS-1:0]                  xbar_out_last;
  logic [PORTS-1:0]                  xbar_out_credit;
  logic [PORTS-1:0][STREAM_BITS-1:0] xbar_out_credit_stream;
  logic [EDGES-1:0][PORTS-1:0]                  credit_valid;
  logic [EDGES-1:0][PORTS-1:0][STREAM_BITS-1:0] credit_stream;

  // configuration bus
  logic [PARTITIONS-1:0]                        cfg_valid;
  logic [PARTITIONS-1:0]                        cfg_write;
  logic [PARTITIONS-1:0][CFG_ADDRESS_BITS-1:0]  cfg_address;
  logic [PARTITIONS-1:0][31:0]                  cfg_wdata;
  logic [PARTITIONS-1:0]                        cfg_ready;
  logic [PARTITIONS-1:0]                        cfg_error;
  logic [PARTITIONS-1:0][31:0]                  cfg_rdata;

  // resets
  logic                  core_sync_rst_n;
  logic                  apb_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;
  logic                  top_rst_n;
  logic [EDGES-1:0]      edge_rst_n;

  // clock-domain crossing
  logic                        request;
  logic                        request_sync;
  logic                        request_write;
  logic [CFG_ADDRESS_BITS-1:0] request_address;
  logic [31:0]                 request_wdata;
  logic                        core_ready;
  logic                        core_ready_sync;
  logic                        core_busy;
  logic                        core_busy_sync;
  logic                        acknowledge;
  logic                        acknowledge_sync;
  logic                        response_error;
  logic [31:0]                 response_rdata;

  // pins in
  assign pin_in_valid = {
    local_west_in_valid, local_south_in_valid, local_east_in_valid, local_north_in_valid,
    array_west_in_valid, array_south_in_valid, array_east_in_valid, array_north_in_valid
  };

  assign pin_in_data = {
    local_west_in_data, local_south_in_data, local_east_in_data, local_north_in_data,
    array_west_in_data, array_south_in_data, array_east_in_data, array_north_in_data
  };

  assign pin_in_stream = {
    local_west_in_stream, local_south_in_stream, local_east_in_stream, local_north_in_stream,
    array_west_in_stream, array_south_in_stream, array_east_in_stream, array_north_in_stream
  };

  assign pin_in_last = {
    local_west_in_last, local_south_in_last, local_east_in_last, local_north_in_last,
    array_west_in_last, array_south_in_last, array_east_in_last, array_north_in_last
  };

  assign pin_out_credit = {
    local_west_out_credit, local_south_out_credit, local_east_out_credit, local_north_out_credit,
    array_west_out_credit, array_south_out_credit, array_east_out_credit, array_north_out_credit
  };

  assign pin_out_credit_stream = {
    local_west_out_credit_stream, local_south_out_credit_stream,
    local_east_out_credit_stream, local_north_out_credit_stream,
    array_west_out_credit_stream, array_south_out_credit_stream,
    array_east_out_credit_stream, array_north_out_credit_stream
  };

  // pins out
  assign {
    local_west_in_credit, local_south_in_credit, local_east_in_credit, local_north_in_credit,
    array_west_in_credit, array_south_in_credit, array_east_in_credit, array_north_in_credit
  } = pin_in_credit;

  assign {
    local_west_in_credit_stream, local_south_in_credit_stream,
    local_east_in_credit_stream, local_north_in_credit_stream,
    array_west_in_credit_stream, array_south_in_credit_stream,
    array_east_in_credit_stream, array_north_in_credit_stream
  } = pin_in_credit_stream;

  assign {
    local_west_out_valid, local_south_out_valid, local_east_out_valid, local_north_out_valid,
    array_west_out_valid, array_south_out_valid, array_east_out_valid, array_north_out_valid
  } = pin_out_valid;

  assign {
    local_west_out_data, local_south_out_data, local_east_out_data, local_north_out_data,
    array_west_out_data, array_south_out_data, array_east_out_data, array_north_out_data
  } = pin_out_data;

  assign {
    local_west_out_stream, local_south_out_stream, local_east_out_stream, local_north_out_stream,
    array_west_out_stream, array_south_out_stream, array_east_out_stream, array_north_out_stream
  } = pin_out_stream;

  assign {
    local_west_out_last, local_south_out_last, local_east_out_last, local_north_out_last,
    array_west_out_last, array_south_out_last, array_east_out_last, array_north_out_last
  } = pin_out_last;

  // reset synchronizers
  mtr_reset_sync u_core_reset (
    .clk(core_clk),
    .pin_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_sync_rst_n)
  );

  mtr_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .pin_rst_n(apb_presetn),
    .scan_mode(scan_mode),
    .rst_n(apb_rst_n)
  );

  // core reset distribution
  mtr_reset_tree #(
    .PARTITIONS(PARTITIONS),
    .EDGES(EDGES)
  ) u_reset_tree (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .partition_rst_n(partition_rst_n),
    .top_rst_n(top_rst_n),
    .edge_rst_n(edge_rst_n)
  );

  // edge band
  for (genvar port = 0; port < PORTS; port++) begin : band
    mtr_edge_link u_link (
      .clk(core_clk),
      .rst_n(edge_rst_n[port % EDGES]),
      .pin_in_valid(pin_in_valid[port]),
      .pin_in_data(pin_in_data[port]),
      .pin_in_stream(pin_in_stream[port]),
      .pin_in_last(pin_in_last[port]),
      .port_in_valid(band_in_valid[port]),
      .port_in_data(band_in_data[port]),
      .port_in_stream(band_in_stream[port]),
      .port_in_last(band_in_last[port]),
      .port_in_credit(band_in_credit[port]),
      .port_in_credit_stream(band_in_credit_stream[port]),
      .pin_in_credit(pin_in_credit[port]),
      .pin_in_credit_stream(pin_in_credit_stream[port]),
      .port_out_valid(band_out_valid[port]),
      .port_out_data(band_out_data[port]),
      .port_out_stream(band_out_stream[port]),
      .port_out_last(band_out_last[port]),
      .pin_out_valid(pin_out_valid[port]),
      .pin_out_data(pin_out_data[port]),
      .pin_out_stream(pin_out_stream[port]),
      .pin_out_last(pin_out_last[port]),
      .pin_out_credit(pin_out_credit[port]),
      .pin_out_credit_stream(pin_out_credit_stream[port]),
      .port_out_credit(band_out_credit[port]),
      .port_out_credit_stream(band_out_credit_stream[port])
    );
  end

  // APB slave
  mtr_apb_slave u_apb (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_ready(core_ready_sync),
    .core_busy(core_busy_sync),
    .acknowledge(acknowledge_sync),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  // Crossing synchronizers are not reset. Each side must see the other's true state in the first cycle
  // after its own reset.

  // request into the core domain
  mtr_sync u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // status and acknowledge into the APB domain
  mtr_sync u_ready_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(core_ready),
    .q(core_ready_sync)
  );

  mtr_sync u_busy_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(core_busy),
    .q(core_busy_sync)
  );

  mtr_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // configuration master
  mtr_cfg_master #(
    .PARTITIONS(PARTITIONS)
  ) u_cfg (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .request(request_sync),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .ready(core_ready),
    .busy(core_busy),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata)
  );

  // port partitions
  mtr_port u_port_north (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[NORTH]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[NORTH * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[NORTH * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .array_in_valid(band_in_valid[NORTH]),
    .array_in_data(band_in_data[NORTH]),
    .array_in_stream(band_in_stream[NORTH]),
    .array_in_last(band_in_last[NORTH]),
    .array_in_credit(band_in_credit[NORTH]),
    .array_in_credit_stream(band_in_credit_stream[NORTH]),
    .local_in_valid(band_in_valid[NORTH + EDGES]),
    .local_in_data(band_in_data[NORTH + EDGES]),
    .local_in_stream(band_in_stream[NORTH + EDGES]),
    .local_in_last(band_in_last[NORTH + EDGES]),
    .local_in_credit(band_in_credit[NORTH + EDGES]),
    .local_in_credit_stream(band_in_credit_stream[NORTH + EDGES]),
    .xbar_array_valid(xbar_in_valid[NORTH]),
    .xbar_array_data(xbar_in_data[NORTH]),
    .xbar_array_stream(xbar_in_stream[NORTH]),
    .xbar_array_last(xbar_in_last[NORTH]),
    .xbar_array_mask(xbar_in_mask[NORTH]),
    .xbar_array_retire(xbar_in_retire[NORTH]),
    .xbar_local_valid(xbar_in_valid[NORTH + EDGES]),
    .xbar_local_data(xbar_in_data[NORTH + EDGES]),
    .xbar_local_stream(xbar_in_stream[NORTH + EDGES]),
    .xbar_local_last(xbar_in_last[NORTH + EDGES]),
    .xbar_local_mask(xbar_in_mask[NORTH + EDGES]),
    .xbar_local_retire(xbar_in_retire[NORTH + EDGES]),
    .credit_valid(credit_valid[NORTH]),
    .credit_stream(credit_stream[NORTH]),
    .xbar_array_out_valid(xbar_out_valid[NORTH]),
    .xbar_array_out_data(xbar_out_data[NORTH]),
    .xbar_array_out_stream(xbar_out_stream[NORTH]),
    .xbar_array_out_last(xbar_out_last[NORTH]),
    .array_out_valid(band_out_valid[NORTH]),
    .array_out_data(band_out_data[NORTH]),
    .array_out_stream(band_out_stream[NORTH]),
    .array_out_last(band_out_last[NORTH]),
    .array_out_credit(band_out_credit[NORTH]),
    .array_out_credit_stream(band_out_credit_stream[NORTH]),
    .xbar_array_out_credit(xbar_out_credit[NORTH]),
    .xbar_array_out_credit_stream(xbar_out_credit_stream[NORTH]),
    .xbar_local_out_valid(xbar_out_valid[NORTH + EDGES]),
    .xbar_local_out_data(xbar_out_data[NORTH + EDGES]),
    .xbar_local_out_stream(xbar_out_stream[NORTH + EDGES]),
    .xbar_local_out_last(xbar_out_last[NORTH + EDGES]),
    .local_out_valid(band_out_valid[NORTH + EDGES]),
    .local_out_data(band_out_data[NORTH + EDGES]),
    .local_out_stream(band_out_stream[NORTH + EDGES]),
    .local_out_last(band_out_last[NORTH + EDGES]),
    .local_out_credit(band_out_credit[NORTH + EDGES]),
    .local_out_credit_stream(band_out_credit_stream[NORTH + EDGES]),
    .xbar_local_out_credit(xbar_out_credit[NORTH + EDGES]),
    .xbar_local_out_credit_stream(xbar_out_credit_stream[NORTH + EDGES]),
    .cfg_valid(cfg_valid[NORTH]),
    .cfg_write(cfg_write[NORTH]),
    .cfg_address(cfg_address[NORTH]),
    .cfg_wdata(cfg_wdata[NORTH]),
    .cfg_ready(cfg_ready[NORTH]),
    .cfg_rdata(cfg_rdata[NORTH]),
    .cfg_error(cfg_error[NORTH])
  );

  mtr_port u_port_east (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[EAST]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[EAST * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[EAST * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .array_in_valid(band_in_valid[EAST]),
    .array_in_data(band_in_data[EAST]),
    .array_in_stream(band_in_stream[EAST]),
    .array_in_last(band_in_last[EAST]),
    .array_in_credit(band_in_credit[EAST]),
    .array_in_credit_stream(band_in_credit_stream[EAST]),
    .local_in_valid(band_in_valid[EAST + EDGES]),
    .local_in_data(band_in_data[EAST + EDGES]),
    .local_in_stream(band_in_stream[EAST + EDGES]),
    .local_in_last(band_in_last[EAST + EDGES]),
    .local_in_credit(band_in_credit[EAST + EDGES]),
    .local_in_credit_stream(band_in_credit_stream[EAST + EDGES]),
    .xbar_array_valid(xbar_in_valid[EAST]),
    .xbar_array_data(xbar_in_data[EAST]),
    .xbar_array_stream(xbar_in_stream[EAST]),
    .xbar_array_last(xbar_in_last[EAST]),
    .xbar_array_mask(xbar_in_mask[EAST]),
    .xbar_array_retire(xbar_in_retire[EAST]),
    .xbar_local_valid(xbar_in_valid[EAST + EDGES]),
    .xbar_local_data(xbar_in_data[EAST + EDGES]),
    .xbar_local_stream(xbar_in_stream[EAST + EDGES]),
    .xbar_local_last(xbar_in_last[EAST + EDGES]),
    .xbar_local_mask(xbar_in_mask[EAST + EDGES]),
    .xbar_local_retire(xbar_in_retire[EAST + EDGES]),
    .credit_valid(credit_valid[EAST]),
    .credit_stream(credit_stream[EAST]),
    .xbar_array_out_valid(xbar_out_valid[EAST]),
    .xbar_array_out_data(xbar_out_data[EAST]),
    .xbar_array_out_stream(xbar_out_stream[EAST]),
    .xbar_array_out_last(xbar_out_last[EAST]),
    .array_out_valid(band_out_valid[EAST]),
    .array_out_data(band_out_data[EAST]),
    .array_out_stream(band_out_stream[EAST]),
    .array_out_last(band_out_last[EAST]),
    .array_out_credit(band_out_credit[EAST]),
    .array_out_credit_stream(band_out_credit_stream[EAST]),
    .xbar_array_out_credit(xbar_out_credit[EAST]),
    .xbar_array_out_credit_stream(xbar_out_credit_stream[EAST]),
    .xbar_local_out_valid(xbar_out_valid[EAST + EDGES]),
    .xbar_local_out_data(xbar_out_data[EAST + EDGES]),
    .xbar_local_out_stream(xbar_out_stream[EAST + EDGES]),
    .xbar_local_out_last(xbar_out_last[EAST + EDGES]),
    .local_out_valid(band_out_valid[EAST + EDGES]),
    .local_out_data(band_out_data[EAST + EDGES]),
    .local_out_stream(band_out_stream[EAST + EDGES]),
    .local_out_last(band_out_last[EAST + EDGES]),
    .local_out_credit(band_out_credit[EAST + EDGES]),
    .local_out_credit_stream(band_out_credit_stream[EAST + EDGES]),
    .xbar_local_out_credit(xbar_out_credit[EAST + EDGES]),
    .xbar_local_out_credit_stream(xbar_out_credit_stream[EAST + EDGES]),
    .cfg_valid(cfg_valid[EAST]),
    .cfg_write(cfg_write[EAST]),
    .cfg_address(cfg_address[EAST]),
    .cfg_wdata(cfg_wdata[EAST]),
    .cfg_ready(cfg_ready[EAST]),
    .cfg_rdata(cfg_rdata[EAST]),
    .cfg_error(cfg_error[EAST])
  );

  mtr_port u_port_south (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[SOUTH]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[SOUTH * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[SOUTH * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .array_in_valid(band_in_valid[SOUTH]),
    .array_in_data(band_in_data[SOUTH]),
    .array_in_stream(band_in_stream[SOUTH]),
    .array_in_last(band_in_last[SOUTH]),
    .array_in_credit(band_in_credit[SOUTH]),
    .array_in_credit_stream(band_in_credit_stream[SOUTH]),
    .local_in_valid(band_in_valid[SOUTH + EDGES]),
    .local_in_data(band_in_data[SOUTH + EDGES]),
    .local_in_stream(band_in_stream[SOUTH + EDGES]),
    .local_in_last(band_in_last[SOUTH + EDGES]),
    .local_in_credit(band_in_credit[SOUTH + EDGES]),
    .local_in_credit_stream(band_in_credit_stream[SOUTH + EDGES]),
    .xbar_array_valid(xbar_in_valid[SOUTH]),
    .xbar_array_data(xbar_in_data[SOUTH]),
    .xbar_array_stream(xbar_in_stream[SOUTH]),
    .xbar_array_last(xbar_in_last[SOUTH]),
    .xbar_array_mask(xbar_in_mask[SOUTH]),
    .xbar_array_retire(xbar_in_retire[SOUTH]),
    .xbar_local_valid(xbar_in_valid[SOUTH + EDGES]),
    .xbar_local_data(xbar_in_data[SOUTH + EDGES]),
    .xbar_local_stream(xbar_in_stream[SOUTH + EDGES]),
    .xbar_local_last(xbar_in_last[SOUTH + EDGES]),
    .xbar_local_mask(xbar_in_mask[SOUTH + EDGES]),
    .xbar_local_retire(xbar_in_retire[SOUTH + EDGES]),
    .credit_valid(credit_valid[SOUTH]),
    .credit_stream(credit_stream[SOUTH]),
    .xbar_array_out_valid(xbar_out_valid[SOUTH]),
    .xbar_array_out_data(xbar_out_data[SOUTH]),
    .xbar_array_out_stream(xbar_out_stream[SOUTH]),
    .xbar_array_out_last(xbar_out_last[SOUTH]),
    .array_out_valid(band_out_valid[SOUTH]),
    .array_out_data(band_out_data[SOUTH]),
    .array_out_stream(band_out_stream[SOUTH]),
    .array_out_last(band_out_last[SOUTH]),
    .array_out_credit(band_out_credit[SOUTH]),
    .array_out_credit_stream(band_out_credit_stream[SOUTH]),
    .xbar_array_out_credit(xbar_out_credit[SOUTH]),
    .xbar_array_out_credit_stream(xbar_out_credit_stream[SOUTH]),
    .xbar_local_out_valid(xbar_out_valid[SOUTH + EDGES]),
    .xbar_local_out_data(xbar_out_data[SOUTH + EDGES]),
    .xbar_local_out_stream(xbar_out_stream[SOUTH + EDGES]),
    .xbar_local_out_last(xbar_out_last[SOUTH + EDGES]),
    .local_out_valid(band_out_valid[SOUTH + EDGES]),
    .local_out_data(band_out_data[SOUTH + EDGES]),
    .local_out_stream(band_out_stream[SOUTH + EDGES]),
    .local_out_last(band_out_last[SOUTH + EDGES]),
    .local_out_credit(band_out_credit[SOUTH + EDGES]),
    .local_out_credit_stream(band_out_credit_stream[SOUTH + EDGES]),
    .xbar_local_out_credit(xbar_out_credit[SOUTH + EDGES]),
    .xbar_local_out_credit_stream(xbar_out_credit_stream[SOUTH + EDGES]),
    .cfg_valid(cfg_valid[SOUTH]),
    .cfg_write(cfg_write[SOUTH]),
    .cfg_address(cfg_address[SOUTH]),
    .cfg_wdata(cfg_wdata[SOUTH]),
    .cfg_ready(cfg_ready[SOUTH]),
    .cfg_rdata(cfg_rdata[SOUTH]),
    .cfg_error(cfg_error[SOUTH])
  );

  mtr_port u_port_west (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[WEST]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[WEST * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[WEST * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .array_in_valid(band_in_valid[WEST]),
    .array_in_data(band_in_data[WEST]),
    .array_in_stream(band_in_stream[WEST]),
    .array_in_last(band_in_last[WEST]),
    .array_in_credit(band_in_credit[WEST]),
    .array_in_credit_stream(band_in_credit_stream[WEST]),
    .local_in_valid(band_in_valid[WEST + EDGES]),
    .local_in_data(band_in_data[WEST + EDGES]),
    .local_in_stream(band_in_stream[WEST + EDGES]),
    .local_in_last(band_in_last[WEST + EDGES]),
    .local_in_credit(band_in_credit[WEST + EDGES]),
    .local_in_credit_stream(band_in_credit_stream[WEST + EDGES]),
    .xbar_array_valid(xbar_in_valid[WEST]),
    .xbar_array_data(xbar_in_data[WEST]),
    .xbar_array_stream(xbar_in_stream[WEST]),
    .xbar_array_last(xbar_in_last[WEST]),
    .xbar_array_mask(xbar_in_mask[WEST]),
    .xbar_array_retire(xbar_in_retire[WEST]),
    .xbar_local_valid(xbar_in_valid[WEST + EDGES]),
    .xbar_local_data(xbar_in_data[WEST + EDGES]),
    .xbar_local_stream(xbar_in_stream[WEST + EDGES]),
    .xbar_local_last(xbar_in_last[WEST + EDGES]),
    .xbar_local_mask(xbar_in_mask[WEST + EDGES]),
    .xbar_local_retire(xbar_in_retire[WEST + EDGES]),
    .credit_valid(credit_valid[WEST]),
    .credit_stream(credit_stream[WEST]),
    .xbar_array_out_valid(xbar_out_valid[WEST]),
    .xbar_array_out_data(xbar_out_data[WEST]),
    .xbar_array_out_stream(xbar_out_stream[WEST]),
    .xbar_array_out_last(xbar_out_last[WEST]),
    .array_out_valid(band_out_valid[WEST]),
    .array_out_data(band_out_data[WEST]),
    .array_out_stream(band_out_stream[WEST]),
    .array_out_last(band_out_last[WEST]),
    .array_out_credit(band_out_credit[WEST]),
    .array_out_credit_stream(band_out_credit_stream[WEST]),
    .xbar_array_out_credit(xbar_out_credit[WEST]),
    .xbar_array_out_credit_stream(xbar_out_credit_stream[WEST]),
    .xbar_local_out_valid(xbar_out_valid[WEST + EDGES]),
    .xbar_local_out_data(xbar_out_data[WEST + EDGES]),
    .xbar_local_out_stream(xbar_out_stream[WEST + EDGES]),
    .xbar_local_out_last(xbar_out_last[WEST + EDGES]),
    .local_out_valid(band_out_valid[WEST + EDGES]),
    .local_out_data(band_out_data[WEST + EDGES]),
    .local_out_stream(band_out_stream[WEST + EDGES]),
    .local_out_last(band_out_last[WEST + EDGES]),
    .local_out_credit(band_out_credit[WEST + EDGES]),
    .local_out_credit_stream(band_out_credit_stream[WEST + EDGES]),
    .xbar_local_out_credit(xbar_out_credit[WEST + EDGES]),
    .xbar_local_out_credit_stream(xbar_out_credit_stream[WEST + EDGES]),
    .cfg_valid(cfg_valid[WEST]),
    .cfg_write(cfg_write[WEST]),
    .cfg_address(cfg_address[WEST]),
    .cfg_wdata(cfg_wdata[WEST]),
    .cfg_ready(cfg_ready[WEST]),
    .cfg_rdata(cfg_rdata[WEST]),
    .cfg_error(cfg_error[WEST])
  );

  // crossbar
  mtr_crossbar u_crossbar (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[CROSSBAR]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[CROSSBAR_SCAN_BASE +: CROSSBAR_SCAN_CHAINS]),
    .scan_out(scan_out[CROSSBAR_SCAN_BASE +: CROSSBAR_SCAN_CHAINS]),
    .in_valid(xbar_in_valid),
    .in_data(xbar_in_data),
    .in_stream(xbar_in_stream),
    .in_last(xbar_in_last),
    .in_mask(xbar_in_mask),
    .in_retire(xbar_in_retire),
    .out_valid(xbar_out_valid),
    .out_data(xbar_out_data),
    .out_stream(xbar_out_stream),
    .out_last(xbar_out_last),
    .out_credit(xbar_out_credit),
    .out_credit_stream(xbar_out_credit_stream),
    .credit_north_valid(credit_valid[NORTH]),
    .credit_north_stream(credit_stream[NORTH]),
    .credit_east_valid(credit_valid[EAST]),
    .credit_east_stream(credit_stream[EAST]),
    .credit_south_valid(credit_valid[SOUTH]),
    .credit_south_stream(credit_stream[SOUTH]),
    .credit_west_valid(credit_valid[WEST]),
    .credit_west_stream(credit_stream[WEST]),
    .cfg_valid(cfg_valid[CROSSBAR]),
    .cfg_write(cfg_write[CROSSBAR]),
    .cfg_address(cfg_address[CROSSBAR]),
    .cfg_wdata(cfg_wdata[CROSSBAR]),
    .cfg_ready(cfg_ready[CROSSBAR]),
    .cfg_rdata(cfg_rdata[CROSSBAR]),
    .cfg_error(cfg_error[CROSSBAR])
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = '0;

endmodule
