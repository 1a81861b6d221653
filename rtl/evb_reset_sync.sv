module evb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  // asserted at once, released two edges after the pin
  evb_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  // in test mode the reset pin drives the flops directly
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
