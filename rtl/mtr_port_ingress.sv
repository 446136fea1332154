module mtr_port_ingress
  import mtr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 rst_n,
  input  logic                                 in_valid,
  input  logic [DATA_BITS-1:0]                 in_data,
  input  logic [STREAM_BITS-1:0]               in_stream,
  input  logic                                 in_last,
  input  logic [STREAMS-1:0]                   stream_enable,
  input  logic [STREAMS-1:0]                   region_full,
  input  logic [STREAMS-1:0][ADDRESS_BITS-1:0] write_pointer,
  input  logic                                 cfg_port_control_write,
  input  logic                                 cfg_dropped_clear,
  input  logic                                 cfg_overflowed_clear,
  input  logic                                 cfg_accepted_clear,
  input  logic                                 cfg_port_enable,
  output logic                                 port_enable,
  output logic [31:0]                          dropped,
  output logic [31:0]                          overflowed,
  output logic [31:0]                          accepted,
  output logic                                 arriving,
  output logic [STREAMS-1:0]                   accept_select,
  output logic                                 write_valid,
  output logic [ADDRESS_BITS-1:0]              write_address,
  output logic [DATA_BITS-1:0]                 write_data,
  output logic                                 write_last
);

  logic                    raw_valid;
  logic                    raw_open;
  logic [STREAM_BITS-1:0]  raw_stream;
  logic                    raw_last;
  logic [DATA_BITS-1:0]    raw_data;
  logic [STREAMS-1:0]      raw_select;
  logic                    known;
  logic                    full;
  logic [ADDRESS_BITS-1:0] address;
  logic                    accept_event;
  logic                    drop_event;
  logic                    overflow_event;

  // port control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else if (cfg_port_control_write) begin
      port_enable <= cfg_port_enable;
    end
  end

  // partition input register
  // The port enable is sampled with the flit, so an accepted flit always found the clock gate open at this edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    raw_open <= port_enable;
    raw_stream <= in_stream;
    raw_last <= in_last;
  end

  // loaded in every open cycle, because the late valid could not reach every bit in time
  always_ff @(posedge gated_clk) begin
    raw_data <= in_data;
  end

  assign arriving = raw_valid;

  // lookup
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      raw_select[stream] = raw_stream == STREAM_BITS'(stream);
    end
  end

  assign accept_select = raw_select & stream_enable & ~region_full & {STREAMS{raw_valid && raw_open}};
  assign known = |(raw_select & stream_enable);
  assign full = |(raw_select & stream_enable & region_full);

  always_comb begin
    address = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      address = address | (write_pointer[stream] & {ADDRESS_BITS{raw_select[stream]}});
    end
  end

  // sram write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |accept_select;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address;
    write_last <= raw_last;
  end

  always_ff @(posedge gated_clk) begin
    if (raw_valid) begin
      write_data <= raw_data;
    end
  end

  // statistics, one cycle behind the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_event <= 1'b0;
      drop_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      accept_event <= |accept_select;
      drop_event <= raw_valid && !(raw_open && known);
      overflow_event <= raw_valid && raw_open && full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      overflowed <= '0;
      accepted <= '0;
    end else begin
      if (cfg_dropped_clear) begin
        dropped <= '0;
      end else if (drop_event) begin
        dropped <= dropped + 1'b1;
      end

      if (cfg_overflowed_clear) begin
        overflowed <= '0;
      end else if (overflow_event) begin
        overflowed <= overflowed + 1'b1;
      end

      if (cfg_accepted_clear) begin
        accepted <= '0;
      end else if (accept_event) begin
        accepted <= accepted + 1'b1;
      end
    end
  end

endmodule
