module mtr_port_read
  import mtr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(STREAMS)
) (
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 rst_n,
  input  logic                                 pick,
  input  logic [STREAMS-1:0]                   grant,
  input  logic [STREAMS-1:0][ADDRESS_BITS-1:0] read_pointer,
  input  logic [STREAMS-1:0]                   flush_mode,
  input  logic [STREAMS-1:0][PORTS-1:0]        fork_mask,
  input  logic [STREAMS-1:0][STREAM_BITS-1:0]  downstream,
  input  logic                                 write_valid,
  input  logic [ADDRESS_BITS-1:0]              write_address,
  input  logic                                 write_last,
  input  logic [DATA_BITS-1:0]                 read_data,
  output logic                                 read_enable,
  output logic [ADDRESS_BITS-1:0]              read_address,
  output logic [INDEX_BITS-1:0]                read_index,
  output logic                                 stage_valid,
  output logic                                 xbar_valid,
  output logic [DATA_BITS-1:0]                 xbar_data,
  output logic [STREAM_BITS-1:0]               xbar_stream,
  output logic                                 xbar_last,
  output logic [PORTS-1:0]                     xbar_mask
);

  logic [ADDRESS_BITS-1:0] pick_address;
  logic [INDEX_BITS-1:0]   pick_index;
  logic                    pick_flush;
  logic                    read_flush;
  logic [BUFFER_DEPTH-1:0] last_flags;
  logic [PORTS-1:0]        stage_mask;
  logic [STREAM_BITS-1:0]  stage_stream;
  logic                    stage_last;

  // picked stream, from the one-hot grant
  always_comb begin
    pick_address = '0;
    pick_index = '0;
    pick_flush = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      pick_address = pick_address | (read_pointer[stream] & {ADDRESS_BITS{grant[stream]}});
      pick_index = pick_index | (INDEX_BITS'(stream) & {INDEX_BITS{grant[stream]}});
      pick_flush = pick_flush | (flush_mode[stream] & grant[stream]);
    end
  end

  // pick register and sram read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_address <= pick_address;
      read_index <= pick_index;
      read_flush <= pick_flush;
    end
  end

  // last flags beside the sram, written with it
  always_ff @(posedge clk) begin
    if (write_valid) begin
      last_flags[write_address] <= write_last;
    end
  end

  // fork mask, downstream stream and last of the picked stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      stage_mask <= read_flush ? '0 : fork_mask[read_index];
      stage_stream <= downstream[read_index];
      stage_last <= last_flags[read_address];
    end
  end

  // outputs to the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
      xbar_stream <= '0;
      xbar_last <= 1'b0;
      xbar_mask <= '0;
    end else begin
      xbar_valid <= stage_valid;
      if (stage_valid) begin
        xbar_stream <= stage_stream;
        xbar_last <= stage_last;
        xbar_mask <= stage_mask;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      xbar_data <= read_data;
    end
  end

endmodule
