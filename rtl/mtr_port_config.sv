module mtr_port_config
  import mtr_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 cfg_valid,
  input  logic                                                 cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]                          cfg_address,
  input  logic [31:0]                                          cfg_wdata,
  output logic                                                 cfg_ready,
  output logic [31:0]                                          cfg_rdata,
  output logic                                                 cfg_error,
  input  logic [1:0][STREAMS-1:0][PORTS-1:0]                   fork_mask,
  input  logic [1:0][STREAMS-1:0][ADDRESS_BITS-1:0]            region_base,
  input  logic [1:0][STREAMS-1:0][COUNT_BITS-1:0]              region_size,
  input  logic [1:0][STREAMS-1:0][STREAM_BITS-1:0]             downstream,
  input  logic [1:0][STREAMS-1:0]                              stream_enable,
  input  logic [1:0][STREAMS-1:0]                              stream_flush,
  input  logic [1:0][STREAMS-1:0][COUNT_BITS-1:0]              occupancy,
  input  logic [1:0][STREAMS-1:0][COUNT_BITS-1:0]              unread,
  input  logic [1:0][STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0]  branch_credit,
  input  logic [1:0][STREAMS-1:0]                              credit_pending,
  input  logic [1:0]                                           port_enable,
  input  logic [1:0]                                           busy,
  input  logic [1:0][31:0]                                     dropped,
  input  logic [1:0][31:0]                                     overflowed,
  input  logic [1:0][31:0]                                     accepted,
  output logic [STREAMS-1:0]                                   write_select,
  output logic [2:0]                                           write_branch,
  output logic [31:0]                                          write_data,
  output logic [1:0]                                           table_write,
  output logic [1:0]                                           control_write,
  output logic [1:0]                                           credit_write,
  output logic [1:0]                                           port_control_write,
  output logic [1:0]                                           dropped_clear,
  output logic [1:0]                                           overflowed_clear,
  output logic [1:0]                                           accepted_clear
);

  localparam logic [CFG_SLOT_BITS-1:0] STREAM_SLOTS = CFG_SLOT_BITS'(STREAMS);
  localparam logic [CFG_WORD_BITS-1:0] CREDIT_WORD = CFG_WORD_BITS'(WORD_CREDIT);
  localparam logic [COUNT_BITS:0] DEPTH = (COUNT_BITS + 1)'(BUFFER_DEPTH);
  localparam logic [STREAM_BITS-1:0] STREAM_LIMIT = STREAM_BITS'(STREAMS);

  logic                        request_valid;
  logic                        request_write;
  logic [CFG_ADDRESS_BITS-1:0] request_address;
  logic [31:0]                 request_wdata;
  logic [CFG_SLOT_BITS-1:0]    request_slot;

  logic                        decode_valid;
  logic                        decode_write;
  logic                        decode_input;
  logic                        decode_stream;
  logic                        decode_port;
  logic [1:0][STREAMS-1:0]     decode_select;
  logic [CFG_WORD_BITS-1:0]    decode_word;
  logic [31:0]                 decode_wdata;

  logic [PORTS-1:0]            gather_mask;
  logic [ADDRESS_BITS-1:0]     gather_base;
  logic [COUNT_BITS-1:0]       gather_size;
  logic [STREAM_BITS-1:0]      gather_downstream;
  logic                        gather_enable;
  logic                        gather_flush;
  logic [COUNT_BITS-1:0]       gather_occupancy;
  logic [COUNT_BITS-1:0]       gather_unread;
  logic [PORTS-1:0][CREDIT_BITS-1:0] gather_credit;
  logic                        gather_pending;

  logic                        field_valid;
  logic                        field_write;
  logic                        field_input;
  logic                        field_stream;
  logic                        field_port;
  logic [STREAMS-1:0]          field_select;
  logic [CFG_WORD_BITS-1:0]    field_word;
  logic [31:0]                 field_wdata;
  logic [PORTS-1:0]            field_mask;
  logic [ADDRESS_BITS-1:0]     field_base;
  logic [COUNT_BITS-1:0]       field_size;
  logic [STREAM_BITS-1:0]      field_downstream;
  logic                        field_enable;
  logic                        field_flush;
  logic [COUNT_BITS-1:0]       field_occupancy;
  logic [COUNT_BITS-1:0]       field_unread;
  logic [PORTS-1:0][CREDIT_BITS-1:0] field_credits;
  logic                        field_pending;
  logic [CREDIT_BITS-1:0]      field_credit;
  logic                        field_port_enable;
  logic                        field_busy;
  logic [31:0]                 field_dropped;
  logic [31:0]                 field_overflowed;
  logic [31:0]                 field_accepted;

  logic                        word_table;
  logic                        word_control;
  logic                        word_status;
  logic                        word_credit;
  logic                        word_port_control;
  logic                        word_port_status;
  logic                        word_dropped;
  logic                        word_overflowed;
  logic                        word_accepted;
  logic                        empty;
  logic                        idle;
  logic [COUNT_BITS-1:0]       table_size;
  logic [COUNT_BITS:0]         table_end;
  logic                        table_bad;
  logic                        refused;
  logic [31:0]                 read_word;
  logic                        write_done;

  // partition input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  // loaded in every cycle, because the late valid could not reach every bit in time
  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_address;
    request_wdata <= cfg_wdata;
  end

  // decode (bit 13 selects the local input, the edge bits are not used)
  assign request_slot = request_address[CFG_WORD_BITS +: CFG_SLOT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      decode_write <= request_write;
      decode_input <= request_address[CFG_ADDRESS_BITS-1];
      decode_stream <= request_slot < STREAM_SLOTS;
      decode_port <= request_slot == CFG_SLOT_BITS'(PORT_SLOT);
      decode_word <= request_address[CFG_WORD_BITS-1:0];
      decode_wdata <= request_wdata;
      for (int input_index = 0; input_index < 2; input_index++) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          decode_select[input_index][stream] <= request_address[CFG_ADDRESS_BITS-1] == input_index[0]
                                                && request_slot == CFG_SLOT_BITS'(stream);
        end
      end
    end
  end

  // gather the addressed stream of the addressed input
  always_comb begin
    gather_mask = '0;
    gather_base = '0;
    gather_size = '0;
    gather_downstream = '0;
    gather_enable = 1'b0;
    gather_flush = 1'b0;
    gather_occupancy = '0;
    gather_unread = '0;
    gather_credit = '0;
    gather_pending = 1'b0;
    for (int input_index = 0; input_index < 2; input_index++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (decode_select[input_index][stream]) begin
          gather_mask = gather_mask | fork_mask[input_index][stream];
          gather_base = gather_base | region_base[input_index][stream];
          gather_size = gather_size | region_size[input_index][stream];
          gather_downstream = gather_downstream | downstream[input_index][stream];
          gather_enable = gather_enable | stream_enable[input_index][stream];
          gather_flush = gather_flush | stream_flush[input_index][stream];
          gather_occupancy = gather_occupancy | occupancy[input_index][stream];
          gather_unread = gather_unread | unread[input_index][stream];
          gather_credit = gather_credit | branch_credit[input_index][stream];
          gather_pending = gather_pending | credit_pending[input_index][stream];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      field_write <= decode_write;
      field_input <= decode_input;
      field_stream <= decode_stream;
      field_port <= decode_port;
      field_select <= decode_select[0] | decode_select[1];
      field_word <= decode_word;
      field_wdata <= decode_wdata;
      field_mask <= gather_mask;
      field_base <= gather_base;
      field_size <= gather_size;
      field_downstream <= gather_downstream;
      field_enable <= gather_enable;
      field_flush <= gather_flush;
      field_occupancy <= gather_occupancy;
      field_unread <= gather_unread;
      field_credits <= gather_credit;
      field_pending <= gather_pending;
      field_port_enable <= port_enable[decode_input];
      field_busy <= busy[decode_input];
      field_dropped <= dropped[decode_input];
      field_overflowed <= overflowed[decode_input];
      field_accepted <= accepted[decode_input];
    end
  end

  // word decode
  assign word_table = field_stream && field_word == CFG_WORD_BITS'(WORD_TABLE);
  assign word_control = field_stream && field_word == CFG_WORD_BITS'(WORD_CONTROL);
  assign word_status = field_stream && field_word == CFG_WORD_BITS'(WORD_STATUS);
  assign word_credit = field_stream && field_word[CFG_WORD_BITS-1:3] == CREDIT_WORD[CFG_WORD_BITS-1:3];
  assign word_port_control = field_port && field_word == CFG_WORD_BITS'(WORD_PORT_CONTROL);
  assign word_port_status = field_port && field_word == CFG_WORD_BITS'(WORD_PORT_STATUS);
  assign word_dropped = field_port && field_word == CFG_WORD_BITS'(WORD_DROPPED);
  assign word_overflowed = field_port && field_word == CFG_WORD_BITS'(WORD_OVERFLOWED);
  assign word_accepted = field_port && field_word == CFG_WORD_BITS'(WORD_ACCEPTED);

  // A pick takes its credits one edge after its grant, so the value at the gather edge is the counter less the
  // pending credit on each branch of the fork. Such a counter is at least 1.
  assign field_credit = field_credits[field_word[2:0]]
                        - CREDIT_BITS'(field_pending && field_mask[field_word[2:0]]);

  // write rules
  assign empty = field_occupancy == '0;
  assign idle = empty && !field_enable;
  assign table_size = field_wdata[23:16];
  assign table_end = {2'b00, field_wdata[14:8]} + {1'b0, table_size};
  assign table_bad = table_size == '0 || table_end > DEPTH || field_wdata[29:24] >= STREAM_LIMIT;

  always_comb begin
    refused = 1'b1;
    if (word_table) begin
      refused = field_write && (!idle || table_bad);
    end else if (word_control) begin
      refused = field_write && field_wdata[0] && field_mask == '0;
    end else if (word_status) begin
      refused = field_write;
    end else if (word_credit) begin
      refused = field_write && !idle;
    end else if (word_port_control) begin
      refused = 1'b0;
    end else if (word_port_status) begin
      refused = field_write;
    end else if (word_dropped || word_overflowed || word_accepted) begin
      refused = 1'b0;
    end
  end

  // read data
  always_comb begin
    read_word = '0;
    if (word_table) begin
      read_word[7:0] = field_mask;
      read_word[14:8] = field_base;
      read_word[23:16] = field_size;
      read_word[29:24] = field_downstream;
    end else if (word_control) begin
      read_word[0] = field_enable;
      read_word[1] = field_flush;
    end else if (word_status) begin
      read_word[0] = empty;
      read_word[15:8] = field_occupancy;
      read_word[23:16] = field_unread;
    end else if (word_credit) begin
      read_word[7:0] = field_credit;
    end else if (word_port_control) begin
      read_word[0] = field_port_enable;
    end else if (word_port_status) begin
      read_word[0] = field_busy;
    end else if (word_dropped) begin
      read_word = field_dropped;
    end else if (word_overflowed) begin
      read_word = field_overflowed;
    end else if (word_accepted) begin
      read_word = field_accepted;
    end
  end

  // write strobes, registered beside the response so that the tables see no decode logic
  assign write_done = field_valid && field_write && !refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= '0;
      control_write <= '0;
      credit_write <= '0;
      port_control_write <= '0;
      dropped_clear <= '0;
      overflowed_clear <= '0;
      accepted_clear <= '0;
    end else begin
      for (int input_index = 0; input_index < 2; input_index++) begin
        table_write[input_index] <= write_done && word_table && field_input == input_index[0];
        control_write[input_index] <= write_done && word_control && field_input == input_index[0];
        credit_write[input_index] <= write_done && word_credit && field_input == input_index[0];
        port_control_write[input_index] <= write_done && word_port_control && field_input == input_index[0];
        dropped_clear[input_index] <= write_done && word_dropped && field_input == input_index[0];
        overflowed_clear[input_index] <= write_done && word_overflowed && field_input == input_index[0];
        accepted_clear[input_index] <= write_done && word_accepted && field_input == input_index[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      write_select <= field_select;
      write_branch <= field_word[2:0];
      write_data <= field_wdata;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ready <= field_valid;
      cfg_error <= field_valid && refused;
      if (field_valid && !field_write && !refused) begin
        cfg_rdata <= read_word;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
