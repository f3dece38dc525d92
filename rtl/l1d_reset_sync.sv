// Reset synchronizer whose output is a register of its own clock.
module l1d_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assertion and release both pass the two stages, so the output follows the
  // input at the second edge either way, and the reset port reaches only the
  // first stage. The stages have no reset of their own.
  l1d_sync u_release (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_in_n),
    .sync_out (rst_out_n)
  );

endmodule
