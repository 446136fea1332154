module mtr_crossbar
  import mtr_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [CROSSBAR_SCAN_CHAINS-1:0] scan_in,
  output logic [CROSSBAR_SCAN_CHAINS-1:0] scan_out,

  input  logic [PORTS-1:0] in_valid,
  input  logic [PORTS*DATA_BITS-1:0] in_data,
  input  logic [PORTS*STREAM_BITS-1:0] in_stream,
  input  logic [PORTS-1:0] in_last,
  input  logic [PORTS*PORTS-1:0] in_mask,
  output logic [PORTS-1:0] in_retire,

  output logic [PORTS-1:0] out_valid,
  output logic [PORTS*DATA_BITS-1:0] out_data,
  output logic [PORTS*STREAM_BITS-1:0] out_stream,
  output logic [PORTS-1:0] out_last,

  input  logic [PORTS-1:0] out_credit,
  input  logic [PORTS*STREAM_BITS-1:0] out_credit_stream,
  output logic [PORTS-1:0] credit_north_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_north_stream,
  output logic [PORTS-1:0] credit_east_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_east_stream,
  output logic [PORTS-1:0] credit_south_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_south_stream,
  output logic [PORTS-1:0] credit_west_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_west_stream,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ready,
  output logic [31:0] cfg_rdata,
  output logic cfg_error
);

  logic rst_n;
  logic request_valid;
  logic request_write;
  logic [CFG_ADDRESS_BITS-1:0] request_address;
  logic [PORTS-1:0] gated_clk;
  logic [PORTS-1:0] queue_busy;
  logic [PORTS-1:0] next_valid;
  logic [PORTS-1:0][PORTS-1:0] next_mask;
  logic [PORTS-1:0] pop;
  logic [PORTS*QUEUE_DEPTH-1:0] write_select;
  logic [PORTS*QUEUE_DEPTH-1:0] read_select;
  logic [PORTS*PORTS-1:0] grant;
  logic [PORTS-1:0][FLIT_BITS-1:0] in_flit;
  logic [PORTS-1:0][FLIT_BITS-1:0] out_flit;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset and configuration request registered at the partition edge
  // The request valid is cleared by the reset pin itself, so that a request in the first cycle
  // after the reset is kept while the registered reset still holds the rest of the partition.
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_address;
  end

  // holding queue control per input
  for (genvar i = 0; i < PORTS; i++) begin : input_queue
    mtr_clock_gate u_gate (
      .clk(core_clk),
      .enable(in_valid[i] || queue_busy[i] || !rst_n || scan_en),
      .test_enable(scan_en),
      .gated_clk(gated_clk[i])
    );

    mtr_crossbar_queue u_queue (
      .clk(core_clk),
      .gated_clk(gated_clk[i]),
      .rst_n(rst_n),
      .in_valid(in_valid[i]),
      .in_mask(in_mask[PORTS*i +: PORTS]),
      .pop(pop[i]),
      .write_select(write_select[QUEUE_DEPTH*i +: QUEUE_DEPTH]),
      .read_select(read_select[QUEUE_DEPTH*i +: QUEUE_DEPTH]),
      .busy(queue_busy[i]),
      .next_valid(next_valid[i]),
      .next_mask(next_mask[i])
    );

    assign in_flit[i] = {in_last[i], in_stream[STREAM_BITS*i +: STREAM_BITS], in_data[DATA_BITS*i +: DATA_BITS]};
  end

  // allocation
  mtr_crossbar_allocator u_allocator (
    .clk(core_clk),
    .rst_n(rst_n),
    .head_valid(queue_busy),
    .next_valid(next_valid),
    .next_mask(next_mask),
    .pop(pop),
    .grant(grant),
    .retire(in_retire)
  );

  // data path, one slice per flit bit
  for (genvar b = 0; b < FLIT_BITS; b++) begin : flit_bit
    logic [PORTS-1:0] slice_in;
    logic [PORTS-1:0] slice_out;

    for (genvar i = 0; i < PORTS; i++) begin : port_bit
      assign slice_in[i] = in_flit[i][b];
      assign out_flit[i][b] = slice_out[i];
    end

    mtr_crossbar_slice u_slice (
      .clk(core_clk),
      .gated_clk(gated_clk),
      .write_select(write_select),
      .read_select(read_select),
      .grant(grant),
      .in_bit(slice_in),
      .out_bit(slice_out)
    );
  end

  // output valid, loaded with the output register
  for (genvar o = 0; o < PORTS; o++) begin : output_port
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= |grant[PORTS*o +: PORTS];
      end
    end

    assign out_data[DATA_BITS*o +: DATA_BITS] = out_flit[o][DATA_BITS-1:0];
    assign out_stream[STREAM_BITS*o +: STREAM_BITS] = out_flit[o][DATA_BITS +: STREAM_BITS];
    assign out_last[o] = out_flit[o][FLIT_BITS-1];
  end

  // returned downstream credits
  mtr_crossbar_credit u_credit (
    .clk(core_clk),
    .rst_n(rst_n),
    .out_credit(out_credit),
    .out_credit_stream(out_credit_stream),
    .credit_north_valid(credit_north_valid),
    .credit_north_stream(credit_north_stream),
    .credit_east_valid(credit_east_valid),
    .credit_east_stream(credit_east_stream),
    .credit_south_valid(credit_south_valid),
    .credit_south_stream(credit_south_stream),
    .credit_west_valid(credit_west_valid),
    .credit_west_stream(credit_west_stream)
  );

  // configuration slave and sent counters
  mtr_crossbar_config u_config (
    .clk(core_clk),
    .rst_n(rst_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .cfg_ready(cfg_ready),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .sent(out_valid)
  );

endmodule
