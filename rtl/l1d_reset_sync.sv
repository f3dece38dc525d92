// Reset synchronizer that asserts with its input and releases on the clock.
module l1d_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic released;

  // The stages clear synchronously while the clock runs, so the input is ANDed
  // back in to make the assertion immediate.
  l1d_sync u_release (
    .clk      (clk),
    .rst_n    (rst_in_n),
    .async_in (1'b1),
    .sync_out (released)
  );

  assign rst_out_n = rst_in_n & released;

endmodule
