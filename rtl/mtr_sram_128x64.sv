module mtr_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;

  // macro inputs launch on the falling edge: half a cycle of hold margin at the macro pins
  always_ff @(negedge clk) begin
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_enable_q <= read_enable;
    read_address_q <= read_address;
  end

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(write_enable_q),
    .waddr_in(write_address_q),
    .wdata_in(write_data_q),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(read_enable_q),
    .raddr_in(read_address_q),
    .rdata_out(read_data)
  );

endmodule
