module mtr_port_input
  import mtr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(STREAMS)
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         in_valid,
  input  logic [DATA_BITS-1:0]                         in_data,
  input  logic [STREAM_BITS-1:0]                       in_stream,
  input  logic                                         in_last,
  output logic                                         in_credit,
  output logic [STREAM_BITS-1:0]                       in_credit_stream,
  output logic                                         xbar_valid,
  output logic [DATA_BITS-1:0]                         xbar_data,
  output logic [STREAM_BITS-1:0]                       xbar_stream,
  output logic                                         xbar_last,
  output logic [PORTS-1:0]                             xbar_mask,
  input  logic                                         xbar_retire,
  input  logic [PORTS-1:0]                             credit_valid,
  input  logic [PORTS-1:0][STREAM_BITS-1:0]            credit_stream,
  input  logic [STREAMS-1:0]                           cfg_select,
  input  logic [2:0]                                   cfg_branch,
  input  logic [31:0]                                  cfg_wdata,
  input  logic                                         cfg_table_write,
  input  logic                                         cfg_control_write,
  input  logic                                         cfg_credit_write,
  input  logic                                         cfg_port_control_write,
  input  logic                                         cfg_dropped_clear,
  input  logic                                         cfg_overflowed_clear,
  input  logic                                         cfg_accepted_clear,
  output logic [STREAMS-1:0][PORTS-1:0]                fork_mask,
  output logic [STREAMS-1:0][ADDRESS_BITS-1:0]         region_base,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]           region_size,
  output logic [STREAMS-1:0][STREAM_BITS-1:0]          downstream,
  output logic [STREAMS-1:0]                           stream_enable,
  output logic [STREAMS-1:0]                           stream_flush,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]           occupancy,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]           unread,
  output logic [STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] branch_credit,
  output logic [STREAMS-1:0]                             credit_pending,
  output logic                                         port_enable,
  output logic                                         busy,
  output logic [31:0]                                  dropped,
  output logic [31:0]                                  overflowed,
  output logic [31:0]                                  accepted
);

  localparam int BANKS = DATA_BITS / 64;

  logic                                 gate_enable;
  logic                                 gated_clk;
  logic                                 arriving;
  logic [STREAMS-1:0]                   accept_select;
  logic                                 write_valid;
  logic [ADDRESS_BITS-1:0]              write_address;
  logic [DATA_BITS-1:0]                 write_data;
  logic                                 write_last;
  logic [STREAMS-1:0][ADDRESS_BITS-1:0] region_last;
  logic [STREAMS-1:0]                   flush_mode;
  logic [STREAMS-1:0]                   flush_mode_next;
  logic [STREAMS-1:0][ADDRESS_BITS-1:0] write_pointer;
  logic [STREAMS-1:0][ADDRESS_BITS-1:0] read_pointer;
  logic [STREAMS-1:0]                   region_full;
  logic [STREAMS-1:0]                   data_left_picked;
  logic [STREAMS-1:0]                   data_left_kept;
  logic                                 occupied;
  logic [STREAMS-1:0]                   credit_ready_picked;
  logic [STREAMS-1:0]                   credit_ready_kept;
  logic                                 pick;
  logic [STREAMS-1:0]                   grant;
  logic                                 read_enable;
  logic [ADDRESS_BITS-1:0]              read_address;
  logic [INDEX_BITS-1:0]                read_index;
  logic [DATA_BITS-1:0]                 read_data;
  logic                                 stage_valid;
  logic                                 queue_return;
  logic [STREAMS-1:0]                   release_select;

  // data path clock gate
  assign busy = occupied || arriving || write_valid || read_enable || stage_valid;
  assign gate_enable = port_enable || busy || !rst_n || scan_en;

  mtr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  mtr_port_ingress u_ingress (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_stream(in_stream),
    .in_last(in_last),
    .stream_enable(stream_enable),
    .region_full(region_full),
    .write_pointer(write_pointer),
    .cfg_port_control_write(cfg_port_control_write),
    .cfg_dropped_clear(cfg_dropped_clear),
    .cfg_overflowed_clear(cfg_overflowed_clear),
    .cfg_accepted_clear(cfg_accepted_clear),
    .cfg_port_enable(cfg_wdata[0]),
    .port_enable(port_enable),
    .dropped(dropped),
    .overflowed(overflowed),
    .accepted(accepted),
    .arriving(arriving),
    .accept_select(accept_select),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_last(write_last)
  );

  mtr_port_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_select(cfg_select),
    .cfg_table_write(cfg_table_write),
    .cfg_control_write(cfg_control_write),
    .cfg_wdata(cfg_wdata),
    .fork_mask(fork_mask),
    .region_base(region_base),
    .region_size(region_size),
    .region_last(region_last),
    .downstream(downstream),
    .stream_enable(stream_enable),
    .stream_flush(stream_flush),
    .flush_mode(flush_mode),
    .flush_mode_next(flush_mode_next)
  );

  mtr_port_region u_region (
    .clk(clk),
    .rst_n(rst_n),
    .accept_select(accept_select),
    .grant(grant),
    .release_select(release_select),
    .table_select(cfg_select & {STREAMS{cfg_table_write}}),
    .table_base(cfg_wdata[14:8]),
    .region_base(region_base),
    .region_size(region_size),
    .region_last(region_last),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .occupancy(occupancy),
    .unread(unread),
    .region_full(region_full),
    .data_left_picked(data_left_picked),
    .data_left_kept(data_left_kept),
    .occupied(occupied)
  );

  mtr_port_branch_credit u_branch_credit (
    .clk(clk),
    .rst_n(rst_n),
    .credit_valid(credit_valid),
    .credit_stream(credit_stream),
    .fork_mask(fork_mask),
    .downstream(downstream),
    .flush_mode(flush_mode),
    .grant(grant),
    .cfg_select(cfg_select),
    .cfg_credit_write(cfg_credit_write),
    .cfg_branch(cfg_branch),
    .cfg_value(cfg_wdata[CREDIT_BITS-1:0]),
    .branch_credit(branch_credit),
    .credit_pending(credit_pending),
    .credit_ready_picked(credit_ready_picked),
    .credit_ready_kept(credit_ready_kept)
  );

  mtr_port_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .data_left_picked(data_left_picked),
    .data_left_kept(data_left_kept),
    .credit_ready_picked(credit_ready_picked),
    .credit_ready_kept(credit_ready_kept),
    .flush_mode_next(flush_mode_next),
    .queue_return(queue_return),
    .pick(pick),
    .grant(grant)
  );

  mtr_port_read u_read (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .pick(pick),
    .grant(grant),
    .read_pointer(read_pointer),
    .flush_mode(flush_mode),
    .fork_mask(fork_mask),
    .downstream(downstream),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_last(write_last),
    .read_data(read_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_index(read_index),
    .stage_valid(stage_valid),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data),
    .xbar_stream(xbar_stream),
    .xbar_last(xbar_last),
    .xbar_mask(xbar_mask)
  );

  // ingress buffer, four macros side by side in width
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    mtr_sram_128x64 u_sram (
      .clk(gated_clk),
      .write_enable(write_valid),
      .write_address(write_address),
      .write_data(write_data[64*bank +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*bank +: 64])
    );
  end

  mtr_port_retire u_retire (
    .clk(clk),
    .rst_n(rst_n),
    .retire(xbar_retire),
    .push_valid(read_enable),
    .push_index(read_index),
    .queue_return(queue_return),
    .release_select(release_select),
    .in_credit(in_credit),
    .in_credit_stream(in_credit_stream)
  );

endmodule
