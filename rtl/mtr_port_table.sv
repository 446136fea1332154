module mtr_port_table
  import mtr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [STREAMS-1:0]                   cfg_select,
  input  logic                                 cfg_table_write,
  input  logic                                 cfg_control_write,
  input  logic [31:0]                          cfg_wdata,
  output logic [STREAMS-1:0][PORTS-1:0]        fork_mask,
  output logic [STREAMS-1:0][ADDRESS_BITS-1:0] region_base,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]   region_size,
  output logic [STREAMS-1:0][ADDRESS_BITS-1:0] region_last,
  output logic [STREAMS-1:0][STREAM_BITS-1:0]  downstream,
  output logic [STREAMS-1:0]                   stream_enable,
  output logic [STREAMS-1:0]                   stream_flush,
  output logic [STREAMS-1:0]                   flush_mode,
  output logic [STREAMS-1:0]                   flush_mode_next
);

  logic [PORTS-1:0]        table_mask;
  logic [ADDRESS_BITS-1:0] table_base;
  logic [COUNT_BITS-1:0]   table_size;
  logic [ADDRESS_BITS-1:0] table_last;
  logic [STREAM_BITS-1:0]  table_downstream;
  logic                    control_enable;
  logic                    control_flush;

  // fields of the table and control words
  assign table_mask = cfg_wdata[7:0];
  assign table_base = cfg_wdata[14:8];
  assign table_size = cfg_wdata[23:16];
  assign table_downstream = cfg_wdata[29:24];
  assign control_enable = cfg_wdata[0];
  assign control_flush = cfg_wdata[1];

  // a size of 128 only fits at base 0, where the sum wraps to 127
  assign table_last = table_base + table_size[ADDRESS_BITS-1:0] - 1'b1;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        fork_mask[stream] <= '0;
        region_base[stream] <= '0;
        region_size[stream] <= '0;
        region_last[stream] <= '0;
        downstream[stream] <= '0;
        stream_enable[stream] <= 1'b0;
        stream_flush[stream] <= 1'b0;
      end else begin
        if (cfg_table_write && cfg_select[stream]) begin
          fork_mask[stream] <= table_mask;
          region_base[stream] <= table_base;
          region_size[stream] <= table_size;
          region_last[stream] <= table_last;
          downstream[stream] <= table_downstream;
        end

        if (cfg_control_write && cfg_select[stream]) begin
          stream_enable[stream] <= control_enable;
          stream_flush[stream] <= control_flush;
        end
      end
    end
  end

  // flush acts only on a disabled stream
  assign flush_mode = stream_flush & ~stream_enable;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (cfg_control_write && cfg_select[stream]) begin
        flush_mode_next[stream] = control_flush && !control_enable;
      end else begin
        flush_mode_next[stream] = flush_mode[stream];
      end
    end
  end

endmodule
