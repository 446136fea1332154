module mtr_crossbar_credit
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] out_credit,
  input  logic [PORTS*STREAM_BITS-1:0] out_credit_stream,
  output logic [PORTS-1:0] credit_north_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_north_stream,
  output logic [PORTS-1:0] credit_east_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_east_stream,
  output logic [PORTS-1:0] credit_south_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_south_stream,
  output logic [PORTS-1:0] credit_west_valid,
  output logic [PORTS*STREAM_BITS-1:0] credit_west_stream
);

  logic [PORTS-1:0] credit_valid;
  logic [PORTS*STREAM_BITS-1:0] credit_stream;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_stream <= out_credit_stream;
  end

  // one copy per port partition, placed towards it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_north_valid <= '0;
      credit_east_valid <= '0;
      credit_south_valid <= '0;
      credit_west_valid <= '0;
    end else begin
      credit_north_valid <= credit_valid;
      credit_east_valid <= credit_valid;
      credit_south_valid <= credit_valid;
      credit_west_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_north_stream <= credit_stream;
    credit_east_stream <= credit_stream;
    credit_south_stream <= credit_stream;
    credit_west_stream <= credit_stream;
  end

endmodule
