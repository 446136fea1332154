module mtr_port_retire
  import mtr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   retire,
  input  logic                   push_valid,
  input  logic [INDEX_BITS-1:0]  push_index,
  output logic                   queue_return,
  output logic [STREAMS-1:0]     release_select,
  output logic                   in_credit,
  output logic [STREAM_BITS-1:0] in_credit_stream
);

  // A pick holds a queue credit until its retire, so at most QUEUE_DEPTH entries wait here.
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(QUEUE_DEPTH - 1);

  logic                                     retire_valid;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0]   entries;
  logic [POINTER_BITS-1:0]                  write_pointer;
  logic [POINTER_BITS-1:0]                  read_pointer;
  logic [INDEX_BITS-1:0]                    head;

  // partition input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  assign queue_return = retire_valid;

  // input stream of every flit in the holding queue, in pick order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end

      if (retire_valid) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[write_pointer] <= push_index;
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head = head | entries[entry];
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      release_select[stream] = retire_valid && head == INDEX_BITS'(stream);
    end
  end

  // upstream credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
      in_credit_stream <= '0;
    end else begin
      in_credit <= retire_valid;
      if (retire_valid) begin
        in_credit_stream <= STREAM_BITS'(head);
      end
    end
  end

endmodule
