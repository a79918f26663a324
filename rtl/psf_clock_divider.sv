// Divide-by-two toggle register that produces the cfg clock.
module psf_clock_divider (
  input  logic core_clk,
  input  logic reset,
  input  logic scan_en,
  output logic divided_clk
);

  logic gated_clk;

  psf_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset)
      divided_clk <= 1'b0;
    else
      divided_clk <= ~divided_clk;
  end

endmodule
