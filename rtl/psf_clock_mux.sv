// Test-mode select between the divided clock and core_clk.
module psf_clock_mux (
  input  logic divided_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : divided_clk;

endmodule
