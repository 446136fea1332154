module mtr_crossbar_allocator
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] head_valid,
  input  logic [PORTS-1:0] next_valid,
  input  logic [PORTS-1:0][PORTS-1:0] next_mask,
  output logic [PORTS-1:0] pop,
  output logic [PORTS*PORTS-1:0] grant,
  output logic [PORTS-1:0] retire
);

  logic [PORTS-1:0][PORTS-1:0] remaining;
  logic [PORTS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][PORTS-1:0] winner;
  logic [PORTS-1:0][PORTS-1:0] blocked;
  logic [PORTS-1:0][PORTS-1:0] left;
  logic [PORTS-1:0] done;

  // one round-robin arbiter per output over the heads that still need it
  for (genvar o = 0; o < PORTS; o++) begin : output_arbiter
    for (genvar i = 0; i < PORTS; i++) begin : input_request
      assign request[o][i] = remaining[i][o];
    end

    mtr_crossbar_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[o]),
      .grant(winner[o]),
      .blocked(blocked[o])
    );
  end

  // branches left after this cycle's grants
  // A branch is left when its output serves another input first, which is known before the grant
  // itself. A head with no branch left retires, also one that came with an empty mask (flush).
  for (genvar i = 0; i < PORTS; i++) begin : input_head
    for (genvar o = 0; o < PORTS; o++) begin : output_branch
      assign left[i][o] = remaining[i][o] && blocked[o][i];
    end

    assign done[i] = head_valid[i] && (left[i] == '0);
  end

  assign pop = done;

  // remaining mask of each head, loaded from the next entry when the head retires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if (!head_valid[i] || done[i]) begin
          remaining[i] <= next_valid[i] ? next_mask[i] : '0;
        end else begin
          remaining[i] <= left[i];
        end
      end
    end
  end

  // grants and retires registered for the data path and the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      retire <= '0;
    end else begin
      grant <= winner;
      retire <= done;
    end
  end

endmodule
