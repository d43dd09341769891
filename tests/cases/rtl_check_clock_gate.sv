// The clock gate alone, with a register behind it.
module rtl_check_clock_gate (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic d,
  output logic q
);

  logic gated_clk;

  tisc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
