module mtr_cfg_master
  import mtr_pkg::*;
#(
  parameter int PARTITIONS = 5
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // request from the APB domain: request synchronized, the rest held
  input  logic                                       request,
  input  logic                                       request_write,
  input  logic [CFG_ADDRESS_BITS-1:0]                request_address,
  input  logic [31:0]                                request_wdata,

  // status and response to the APB domain
  output logic                                       ready,
  output logic                                       busy,
  output logic                                       acknowledge,
  output logic                                       response_error,
  output logic [31:0]                                response_rdata,

  // configuration bus, one copy per partition
  output logic [PARTITIONS-1:0]                      cfg_valid,
  output logic [PARTITIONS-1:0]                      cfg_write,
  output logic [PARTITIONS-1:0][CFG_ADDRESS_BITS-1:0] cfg_address,
  output logic [PARTITIONS-1:0][31:0]                cfg_wdata,
  input  logic [PARTITIONS-1:0]                      cfg_ready,
  input  logic [PARTITIONS-1:0]                      cfg_error,
  input  logic [PARTITIONS-1:0][31:0]                cfg_rdata
);

  localparam int CROSSBAR = PARTITIONS - 1;

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    CAPTURE,
    ISSUE,
    WAIT,
    ANSWER
  } state_t;

  state_t                              state;
  logic                                capture;
  logic                                command_write;
  logic [CFG_ADDRESS_BITS-1:0]         command_address;
  logic [31:0]                         command_wdata;
  logic [PARTITIONS-1:0]               owner;
  logic [PARTITIONS-1:0]               stage_valid;
  logic                                stage_write;
  logic [CFG_ADDRESS_BITS-1:0]         stage_address;
  logic [31:0]                         stage_wdata;
  logic [PARTITIONS-1:0]               return_ready;
  logic [PARTITIONS-1:0]               return_error;
  logic [PARTITIONS-1:0][31:0]         return_rdata;
  logic                                answered;
  logic                                answer_error;
  logic [31:0]                         answer_rdata;
  logic [31:0]                         selected_rdata;
  logic [CFG_SLOT_BITS-1:0]            slot;
  logic [CFG_WORD_BITS-1:0]            word;
  logic [1:0]                          edge_index;
  logic                                given;
  logic                                answer;
  logic                                refuse;

  // owner decode
  assign slot = command_address[CFG_WORD_BITS +: CFG_SLOT_BITS];
  assign word = command_address[0 +: CFG_WORD_BITS];
  assign edge_index = command_address[CFG_WORD_BITS + CFG_SLOT_BITS +: 2];

  always_comb begin
    owner = '0;
    if (slot == CFG_SLOT_BITS'(PORT_SLOT) && word == CFG_WORD_BITS'(WORD_SENT)) begin
      owner[CROSSBAR] = 1'b1;
    end else begin
      owner[3'(edge_index)] = 1'b1;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECOVER;
      ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      capture <= 1'b0;
      stage_valid <= '0;
    end else begin
      ready <= 1'b1;
      capture <= 1'b0;
      stage_valid <= '0;
      case (state)
        RECOVER: begin
          if (request) begin
            busy <= 1'b1;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request) begin
            busy <= 1'b1;
            capture <= 1'b1;
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          stage_valid <= owner;
          state <= WAIT;
        end
        WAIT: begin
          if (answered) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!request) begin
            busy <= 1'b0;
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held command, taken one cycle after the request was seen to keep the enable a plain flop
  always_ff @(posedge clk) begin
    if (capture) begin
      command_write <= request_write;
      command_address <= request_address;
      command_wdata <= request_wdata;
    end
  end

  // The request now high has had its acknowledge. Not reset: a core reset clears acknowledge, but the APB side can
  // still complete on the acknowledge inside its synchronizer, and then loads the response.
  always_ff @(posedge clk) begin
    if (!request) begin
      given <= 1'b0;
    end else if (acknowledge) begin
      given <= 1'b1;
    end
  end

  // The response changes only at the edge at which acknowledge rises for a request that has had none, so it stays
  // unchanged until the APB side has taken it, across a core reset too. A request still high when reset ends is
  // acknowledged again: with the answer that it already had, or, if it had none, with an error, and it is not run.
  assign answer = rst_n && state == WAIT && answered;
  assign refuse = rst_n && state == RECOVER && request && !given;

  always_ff @(posedge clk) begin
    if (answer) begin
      response_error <= answer_error;
      response_rdata <= answer_rdata;
    end else if (refuse) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end
  end

  // shared bus stage
  always_ff @(posedge clk) begin
    stage_write <= command_write;
    stage_address <= command_address;
    stage_wdata <= command_wdata;
  end

  // partition copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      cfg_write[partition] <= stage_write;
      cfg_address[partition] <= stage_address;
      cfg_wdata[partition] <= stage_wdata;
    end
  end

  // partition answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ready <= '0;
    end else begin
      return_ready <= cfg_ready;
    end
  end

  always_ff @(posedge clk) begin
    return_error <= cfg_error;
    return_rdata <= cfg_rdata;
  end

  // answer of the addressed partition
  always_comb begin
    selected_rdata = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (return_ready[partition]) begin
        selected_rdata = selected_rdata | return_rdata[partition];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else begin
      answered <= |return_ready;
    end
  end

  always_ff @(posedge clk) begin
    answer_error <= |(return_ready & return_error);
    answer_rdata <= selected_rdata;
  end

endmodule
