// Behavioural latch-based clock gate, mapped to the kit ICG cell in synthesis.
module psf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
