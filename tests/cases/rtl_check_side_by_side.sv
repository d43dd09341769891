// The reset synchronizer and the two-flop synchronizer side by side, with nothing in common but the clock.
module rtl_check_side_by_side (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic rst_sync_n,
  output logic d_sync
);

  rtl_check_reset_sync u_reset_case (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  rtl_check_sync u_sync_case (
    .clk(clk),
    .d(d),
    .d_sync(d_sync)
  );

endmodule
