// Clock gate on core_clk that passes every other pulse as cfg_clk.
module psf_clock_divider (
  input  logic core_clk,
  input  logic reset,
  input  logic test_mode,
  output logic cfg_clk,
  output logic phase
);

  always_ff @(posedge core_clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // The gate takes the phase register as its enable, so cfg_clk is high for one core high
  // phase in every two core cycles. In test mode it passes every pulse.
  psf_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
