module mtr_apb_slave
  import mtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // APB3
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [15:0]                 paddr,
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,

  // request to the core domain, held until acknowledged
  output logic                        request,
  output logic                        request_write,
  output logic [CFG_ADDRESS_BITS-1:0] request_address,
  output logic [31:0]                 request_wdata,

  // core domain status, already synchronized
  input  logic                        core_ready,
  input  logic                        core_busy,
  input  logic                        acknowledge,

  // response, stable while acknowledge is high
  input  logic                        response_error,
  input  logic [31:0]                 response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  localparam int SETTLE_CYCLES = 4;

  state_t     state;
  logic [2:0] settle;
  logic       refuse;
  logic       start;
  logic       complete;

  // access decisions
  // An access already passed to the core domain waits for its answer, also across a core reset. The core
  // answers a request that was high when its reset ended with an error and does not run it, so no write lands
  // after its access ended with pslverr.
  assign refuse = rst_n && state == IDLE && psel && !core_ready;
  assign start = rst_n && state == IDLE && psel && core_ready && !core_busy && !acknowledge && settle == 0;
  assign complete = rst_n && state == REQUEST && acknowledge;

  // A request cut by an APB reset can still be on its way into the core domain. No new request is raised
  // until the core's busy flag from such a request could have crossed back, which holds while core_clk is
  // at least as fast as apb_pclk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'(SETTLE_CYCLES);
    end else if (settle != 0) begin
      settle <= settle - 3'd1;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= refuse || complete;
      pslverr <= refuse || (complete && response_error);
      case (state)
        IDLE: begin
          if (refuse) begin
            state <= RESPOND;
          end else if (start) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (complete) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= pwrite;
      request_address <= paddr[15:2];
      request_wdata <= pwdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (complete) begin
      prdata <= response_rdata;
    end else if (refuse) begin
      prdata <= '0;
    end
  end

endmodule
