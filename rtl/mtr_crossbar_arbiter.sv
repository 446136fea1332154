module mtr_crossbar_arbiter
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant,
  output logic [PORTS-1:0] blocked
);

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  // bit of the order state for inputs low < high
  function automatic int pair(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  // inputs low to high - 1
  function automatic logic [PORTS-1:0] span(int low, int high);
    logic [PORTS-1:0] bits;
    for (int k = 0; k < PORTS; k++) begin
      bits[k] = (k >= low) && (k < high);
    end
    return bits;
  endfunction

  // The round-robin pointer is kept as a priority matrix, one bit per pair of inputs (1 when
  // the lower input goes first), so that a grant needs no priority encoder behind the request.
  logic [PAIRS-1:0] order;
  logic [PORTS-1:0][PORTS-1:0] ahead;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (j < i) begin
          ahead[i][j] = order[pair(j, i)];
        end else if (j > i) begin
          ahead[i][j] = !order[pair(i, j)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // an input wins when no input ahead of it requests
  for (genvar i = 0; i < PORTS; i++) begin : input_grant
    assign blocked[i] = |(request & ahead[i]);
    assign grant[i] = request[i] && !blocked[i];
  end

  // after a grant the input after the winner goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '1;
    end else if (|request) begin
      for (int high = 1; high < PORTS; high++) begin
        for (int low = 0; low < high; low++) begin
          order[pair(low, high)] <= !(|(grant & span(low, high)));
        end
      end
    end
  end

endmodule
