// The two-flop synchronizer alone.
module rtl_check_sync (
  input  logic clk,
  input  logic d,
  output logic d_sync
);

  tisc_sync u_sync (
    .clk(clk),
    .d(d),
    .q(d_sync)
  );

endmodule
