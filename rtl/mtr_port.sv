module mtr_port
  import mtr_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [PORT_SCAN_CHAINS-1:0]   scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]   scan_out,

  input  logic                          array_in_valid,
  input  logic [DATA_BITS-1:0]          array_in_data,
  input  logic [STREAM_BITS-1:0]        array_in_stream,
  input  logic                          array_in_last,
  output logic                          array_in_credit,
  output logic [STREAM_BITS-1:0]        array_in_credit_stream,
  input  logic                          local_in_valid,
  input  logic [DATA_BITS-1:0]          local_in_data,
  input  logic [STREAM_BITS-1:0]        local_in_stream,
  input  logic                          local_in_last,
  output logic                          local_in_credit,
  output logic [STREAM_BITS-1:0]        local_in_credit_stream,

  output logic                          xbar_array_valid,
  output logic [DATA_BITS-1:0]          xbar_array_data,
  output logic [STREAM_BITS-1:0]        xbar_array_stream,
  output logic                          xbar_array_last,
  output logic [PORTS-1:0]              xbar_array_mask,
  output logic                          xbar_local_valid,
  output logic [DATA_BITS-1:0]          xbar_local_data,
  output logic [STREAM_BITS-1:0]        xbar_local_stream,
  output logic                          xbar_local_last,
  output logic [PORTS-1:0]              xbar_local_mask,
  input  logic                          xbar_array_retire,
  input  logic                          xbar_local_retire,
  input  logic [PORTS-1:0]              credit_valid,
  input  logic [PORTS*STREAM_BITS-1:0]  credit_stream,

  input  logic                          xbar_array_out_valid,
  input  logic [DATA_BITS-1:0]          xbar_array_out_data,
  input  logic [STREAM_BITS-1:0]        xbar_array_out_stream,
  input  logic                          xbar_array_out_last,
  output logic                          array_out_valid,
  output logic [DATA_BITS-1:0]          array_out_data,
  output logic [STREAM_BITS-1:0]        array_out_stream,
  output logic                          array_out_last,
  input  logic                          xbar_local_out_valid,
  input  logic [DATA_BITS-1:0]          xbar_local_out_data,
  input  logic [STREAM_BITS-1:0]        xbar_local_out_stream,
  input  logic                          xbar_local_out_last,
  output logic                          local_out_valid,
  output logic [DATA_BITS-1:0]          local_out_data,
  output logic [STREAM_BITS-1:0]        local_out_stream,
  output logic                          local_out_last,
  input  logic                          array_out_credit,
  input  logic [STREAM_BITS-1:0]        array_out_credit_stream,
  output logic                          xbar_array_out_credit,
  output logic [STREAM_BITS-1:0]        xbar_array_out_credit_stream,
  input  logic                          local_out_credit,
  input  logic [STREAM_BITS-1:0]        local_out_credit_stream,
  output logic                          xbar_local_out_credit,
  output logic [STREAM_BITS-1:0]        xbar_local_out_credit_stream,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]   cfg_address,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ready,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_error
);

  logic                                               reset_n;
  logic [STREAMS-1:0]                                 write_select;
  logic [2:0]                                         write_branch;
  logic [31:0]                                        write_data;
  logic [1:0]                                         table_write;
  logic [1:0]                                         control_write;
  logic [1:0]                                         credit_write;
  logic [1:0]                                         port_control_write;
  logic [1:0]                                         dropped_clear;
  logic [1:0]                                         overflowed_clear;
  logic [1:0]                                         accepted_clear;
  logic [1:0][STREAMS-1:0][PORTS-1:0]                 fork_mask;
  logic [1:0][STREAMS-1:0][ADDRESS_BITS-1:0]          region_base;
  logic [1:0][STREAMS-1:0][COUNT_BITS-1:0]            region_size;
  logic [1:0][STREAMS-1:0][STREAM_BITS-1:0]           downstream;
  logic [1:0][STREAMS-1:0]                            stream_enable;
  logic [1:0][STREAMS-1:0]                            stream_flush;
  logic [1:0][STREAMS-1:0][COUNT_BITS-1:0]            occupancy;
  logic [1:0][STREAMS-1:0][COUNT_BITS-1:0]            unread;
  logic [1:0][STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] branch_credit;
  logic [1:0][STREAMS-1:0]                            credit_pending;
  logic [1:0]                                         port_enable;
  logic [1:0]                                         busy;
  logic [1:0][31:0]                                   dropped;
  logic [1:0][31:0]                                   overflowed;
  logic [1:0][31:0]                                   accepted;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // feedthrough of the outbound flits and their returned credits
  assign array_out_valid = xbar_array_out_valid;
  assign array_out_data = xbar_array_out_data;
  assign array_out_stream = xbar_array_out_stream;
  assign array_out_last = xbar_array_out_last;
  assign local_out_valid = xbar_local_out_valid;
  assign local_out_data = xbar_local_out_data;
  assign local_out_stream = xbar_local_out_stream;
  assign local_out_last = xbar_local_out_last;
  assign xbar_array_out_credit = array_out_credit;
  assign xbar_array_out_credit_stream = array_out_credit_stream;
  assign xbar_local_out_credit = local_out_credit;
  assign xbar_local_out_credit_stream = local_out_credit_stream;

  // partition input register of the reset, which gives its tree a whole cycle
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  mtr_port_input u_array (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(array_in_valid),
    .in_data(array_in_data),
    .in_stream(array_in_stream),
    .in_last(array_in_last),
    .in_credit(array_in_credit),
    .in_credit_stream(array_in_credit_stream),
    .xbar_valid(xbar_array_valid),
    .xbar_data(xbar_array_data),
    .xbar_stream(xbar_array_stream),
    .xbar_last(xbar_array_last),
    .xbar_mask(xbar_array_mask),
    .xbar_retire(xbar_array_retire),
    .credit_valid(credit_valid),
    .credit_stream(credit_stream),
    .cfg_select(write_select),
    .cfg_branch(write_branch),
    .cfg_wdata(write_data),
    .cfg_table_write(table_write[0]),
    .cfg_control_write(control_write[0]),
    .cfg_credit_write(credit_write[0]),
    .cfg_port_control_write(port_control_write[0]),
    .cfg_dropped_clear(dropped_clear[0]),
    .cfg_overflowed_clear(overflowed_clear[0]),
    .cfg_accepted_clear(accepted_clear[0]),
    .fork_mask(fork_mask[0]),
    .region_base(region_base[0]),
    .region_size(region_size[0]),
    .downstream(downstream[0]),
    .stream_enable(stream_enable[0]),
    .stream_flush(stream_flush[0]),
    .occupancy(occupancy[0]),
    .unread(unread[0]),
    .branch_credit(branch_credit[0]),
    .credit_pending(credit_pending[0]),
    .port_enable(port_enable[0]),
    .busy(busy[0]),
    .dropped(dropped[0]),
    .overflowed(overflowed[0]),
    .accepted(accepted[0])
  );

  mtr_port_input u_local (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(local_in_valid),
    .in_data(local_in_data),
    .in_stream(local_in_stream),
    .in_last(local_in_last),
    .in_credit(local_in_credit),
    .in_credit_stream(local_in_credit_stream),
    .xbar_valid(xbar_local_valid),
    .xbar_data(xbar_local_data),
    .xbar_stream(xbar_local_stream),
    .xbar_last(xbar_local_last),
    .xbar_mask(xbar_local_mask),
    .xbar_retire(xbar_local_retire),
    .credit_valid(credit_valid),
    .credit_stream(credit_stream),
    .cfg_select(write_select),
    .cfg_branch(write_branch),
    .cfg_wdata(write_data),
    .cfg_table_write(table_write[1]),
    .cfg_control_write(control_write[1]),
    .cfg_credit_write(credit_write[1]),
    .cfg_port_control_write(port_control_write[1]),
    .cfg_dropped_clear(dropped_clear[1]),
    .cfg_overflowed_clear(overflowed_clear[1]),
    .cfg_accepted_clear(accepted_clear[1]),
    .fork_mask(fork_mask[1]),
    .region_base(region_base[1]),
    .region_size(region_size[1]),
    .downstream(downstream[1]),
    .stream_enable(stream_enable[1]),
    .stream_flush(stream_flush[1]),
    .occupancy(occupancy[1]),
    .unread(unread[1]),
    .branch_credit(branch_credit[1]),
    .credit_pending(credit_pending[1]),
    .port_enable(port_enable[1]),
    .busy(busy[1]),
    .dropped(dropped[1]),
    .overflowed(overflowed[1]),
    .accepted(accepted[1])
  );

  mtr_port_config u_config (
    .clk(core_clk),
    .rst_n(reset_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .fork_mask(fork_mask),
    .region_base(region_base),
    .region_size(region_size),
    .downstream(downstream),
    .stream_enable(stream_enable),
    .stream_flush(stream_flush),
    .occupancy(occupancy),
    .unread(unread),
    .branch_credit(branch_credit),
    .credit_pending(credit_pending),
    .port_enable(port_enable),
    .busy(busy),
    .dropped(dropped),
    .overflowed(overflowed),
    .accepted(accepted),
    .write_select(write_select),
    .write_branch(write_branch),
    .write_data(write_data),
    .table_write(table_write),
    .control_write(control_write),
    .credit_write(credit_write),
    .port_control_write(port_control_write),
    .dropped_clear(dropped_clear),
    .overflowed_clear(overflowed_clear),
    .accepted_clear(accepted_clear)
  );

endmodule
