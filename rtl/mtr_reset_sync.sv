module mtr_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic released;

  mtr_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(pin_rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan mode takes the reset straight from the pin, which lets the synchronizer flops shift
  assign rst_n = scan_mode ? pin_rst_n : released;

endmodule
