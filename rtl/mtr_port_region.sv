module mtr_port_region
  import mtr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [STREAMS-1:0]                   accept_select,
  input  logic [STREAMS-1:0]                   grant,
  input  logic [STREAMS-1:0]                   release_select,
  input  logic [STREAMS-1:0]                   table_select,
  input  logic [ADDRESS_BITS-1:0]              table_base,
  input  logic [STREAMS-1:0][ADDRESS_BITS-1:0] region_base,
  input  logic [STREAMS-1:0][COUNT_BITS-1:0]   region_size,
  input  logic [STREAMS-1:0][ADDRESS_BITS-1:0] region_last,
  output logic [STREAMS-1:0][ADDRESS_BITS-1:0] write_pointer,
  output logic [STREAMS-1:0][ADDRESS_BITS-1:0] read_pointer,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]   occupancy,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]   unread,
  output logic [STREAMS-1:0]                   region_full,
  output logic [STREAMS-1:0]                   data_left_picked,
  output logic [STREAMS-1:0]                   data_left_kept,
  output logic                                 occupied
);

  logic [STREAMS-1:0][ADDRESS_BITS-1:0] write_following;
  logic [STREAMS-1:0][ADDRESS_BITS-1:0] read_following;
  logic [STREAMS-1:0][COUNT_BITS-1:0]   occupancy_up;
  logic [STREAMS-1:0][COUNT_BITS-1:0]   occupancy_down;
  logic [STREAMS-1:0][COUNT_BITS-1:0]   unread_up;
  logic [STREAMS-1:0][COUNT_BITS-1:0]   unread_down;
  logic [STREAMS-1:0]                   holding;
  logic [STREAMS-1:0]                   filling;

  // candidates from the registers, selected late by the lookup and the pick
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (write_pointer[stream] == region_last[stream]) begin
        write_following[stream] = region_base[stream];
      end else begin
        write_following[stream] = write_pointer[stream] + 1'b1;
      end

      if (read_pointer[stream] == region_last[stream]) begin
        read_following[stream] = region_base[stream];
      end else begin
        read_following[stream] = read_pointer[stream] + 1'b1;
      end

      occupancy_up[stream] = occupancy[stream] + 1'b1;
      occupancy_down[stream] = occupancy[stream] - 1'b1;
      unread_up[stream] = unread[stream] + 1'b1;
      unread_down[stream] = unread[stream] - 1'b1;
      filling[stream] = occupancy_up[stream] == region_size[stream];
      holding[stream] = occupancy[stream] != '0;
    end
  end

  // unread count after this cycle, with and without a pick
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      data_left_picked[stream] = accept_select[stream] || unread[stream] > 1;
      data_left_kept[stream] = accept_select[stream] || unread[stream] != '0;
    end
  end

  // Registered for the clock gate enable. The write and read valids cover the cycle after a flit is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
    end else begin
      occupied <= |holding;
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        write_pointer[stream] <= '0;
        read_pointer[stream] <= '0;
        occupancy[stream] <= '0;
        unread[stream] <= '0;
        region_full[stream] <= 1'b0;
      end else begin
        if (table_select[stream]) begin
          write_pointer[stream] <= table_base;
          read_pointer[stream] <= table_base;
        end else begin
          if (accept_select[stream]) begin
            write_pointer[stream] <= write_following[stream];
          end

          if (grant[stream]) begin
            read_pointer[stream] <= read_following[stream];
          end
        end

        if (accept_select[stream] && !release_select[stream]) begin
          occupancy[stream] <= occupancy_up[stream];
        end else if (release_select[stream] && !accept_select[stream]) begin
          occupancy[stream] <= occupancy_down[stream];
        end

        // The full flag is registered so that the lookup loop holds no comparator.
        if (table_select[stream]) begin
          region_full[stream] <= 1'b0;
        end else if (accept_select[stream] && !release_select[stream]) begin
          region_full[stream] <= filling[stream];
        end else if (release_select[stream] && !accept_select[stream]) begin
          region_full[stream] <= 1'b0;
        end

        if (accept_select[stream] && !grant[stream]) begin
          unread[stream] <= unread_up[stream];
        end else if (grant[stream] && !accept_select[stream]) begin
          unread[stream] <= unread_down[stream];
        end
      end
    end
  end

endmodule
