module mtr_crossbar_config
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic request_write,
  input  logic [CFG_ADDRESS_BITS-1:0] request_address,
  output logic cfg_ready,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic [PORTS-1:0] sent
);

  logic [2:0] port;
  logic [CFG_SLOT_BITS-1:0] slot;
  logic [CFG_WORD_BITS-1:0] word;
  logic hit;
  logic [PORTS-1:0] clear;
  logic read;
  logic [2:0] read_port;
  logic answer;
  logic answer_error;
  logic [PORTS-1:0][31:0] sent_count;

  // address decode
  assign port = request_address[CFG_ADDRESS_BITS-1 -: 3];
  assign slot = request_address[CFG_WORD_BITS +: CFG_SLOT_BITS];
  assign word = request_address[CFG_WORD_BITS-1:0];
  assign hit = (slot == CFG_SLOT_BITS'(PORT_SLOT)) && (word == CFG_WORD_BITS'(WORD_SENT));

  // decoded access, registered ahead of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= '0;
      read <= 1'b0;
      answer <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        clear[p] <= request_valid && request_write && hit && (port == 3'(p));
      end
      read <= request_valid && !request_write && hit;
      answer <= request_valid;
      answer_error <= request_valid && !hit;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= port;
  end

  // flits sent per output, cleared by any write
  for (genvar p = 0; p < PORTS; p++) begin : counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_count[p] <= '0;
      end else if (clear[p]) begin
        sent_count[p] <= '0;
      end else if (sent[p]) begin
        sent_count[p] <= sent_count[p] + 32'd1;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ready <= answer;
      cfg_error <= answer_error;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      cfg_rdata <= sent_count[read_port];
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
